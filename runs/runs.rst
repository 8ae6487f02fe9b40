Potto-XSENC runs
================

Every run that decided something, newest last. Slack is at the slow corner
with 5% derates and 3% setup uncertainty, with ideal clocks before the
clock tree. Hold is the worst hold slack that the run reports (none before
the tree is built, where hold is not yet repaired). Area is the standard
cell area of the placed design.

=====================  ========  =========  ==============  ===========  =======  ========  =====  ================  ==============================
run                    commit    stage      WNS (ns)        TNS (ns)     hold     overflow  DRC    area (um2)        record
=====================  ========  =========  ==============  ===========  =======  ========  =====  ================  ==============================
first synthesis        between   synthesis  --              --           --       --        --     897,848 (synth)   First synthesis and the choice
(N_CAND = 16)          e1cf4ec                                                                                       of N_CAND
                       and
                       cdc3b93
first placement        cdc3b93   global     core +0.247,    0            not run  0         not    not recorded      First placement on the
(N_CAND = 8)                     placement  axil +5.261,                                    run                      designed floorplan
                                            link +0.502
trimmed placement      cc5d29c   global     core +0.379,    0            not run  0         not    963,855           Trimmed design, placed
                                 placement  axil +4.945,                                    run
                                            link +0.507
first route            cc5d29c   GDS        func setup      -0.637       -0.113   0         0      963,855 placed    First route to GDS
(sign-off timing                            -0.169 at slow  (func,       at fast                   
of the routed                                               slow)
database)
second route           20403ab   GDS,       setup +0.677    0            +0.029   0         0      2,778,772 core    Second route with scan chains
(scan chains, repair,            sign-off   (sign-off                    at fast                   (with macros)
slew stage; verdict                         view)
FAIL on clock slew)
clean checkout         a30f8e4   GDS,       setup +0.667    0            +0.032   0         0      1,100,290 cell    Sign-off run from a clean
(make signoff from an            sign-off   (sign-off                    at fast                   (sign-off)        checkout
empty folder; verdict                       view)
OPEN)
slew trial (new slew   604aa19   slew       setup +0.677    0            +0.013   --        0      not recorded      Sign-off run from a clean
stage on the second              stage,     (partial run)                at fast                                     checkout, last section
route's repaired                 final
database)
closure trials         0ddf40c   tree       core +0.188     0            +0.075   --        --     not recorded      Closure trials after the
(names kept in         to        stage      (placement                   at fast                                     clean-checkout run
synthesis, far sinks,  a93e35e              parasitics)
SRAM inputs ended)
repeatability          a30f8e4   GDS        core -0.201 /   --           --       --        --     --                Repeatability of the flow
(two builds of one               compared   -0.223 (flow
flow compared)                              view, routed)
FIFO pointer proof     99c6fd5   formal     --              --           --       --        --     --                Output FIFO pointer proof
(PDR, 2-word banks;
30 steps full size)
ECO trial (xsenc_eco   59417dc   GDS,       +0.667 core,    0            +0.032   --        0      +0 logic cells    ECO revision trial on the
on the a30f8e4                   partial    +0.757 link                  at fast                   changed           clean-checkout base
base)                            sign-off   (4.0/4.4 ns)
closure run (clean     ceefb37,  GDS,       setup +0.083    0            +0.044   0         0      1,103,538 cell    Closure sign-off run
checkout to repair,    8b98327   sign-off   (sign-off                    at fast                   (sign-off)
continued from the                          view)
slew stage; verdict
FAIL on crossings
and die area)
both levels (block     4f1e3dc,  GDS,       setup +0.240    0            +0.061   0         0      1,105,585 cell    Sign-off run of both levels
from a clean           8483df1   sign-off   (sign-off                    at fast                   (sign-off)
checkout on 8                    of both    view), same in
threads, ECO beside              levels     the revision
its sign-off; own
clock tree check
FAIL at slow)
build of 360e076       360e076   global     -0.002          -0.002       -0.042   0         --     not recorded      Skew closure run
(clean checkout;                 route      (global route)               at fast
stopped at the
route gate)
skew closure run       1fd7407,  GDS,       setup +0.223    0            +0.060   0         0      1,106,399 cell    Skew closure run
(a5566c4; flow from    a5566c4   sign-off   (sign-off                    at fast                   (sign-off)
the tree stage,                  of both    view)
earlier stages kept              levels
by hash; own clock
tree check passes
at 0.599 ns)
release 1.0 (make      1f82863   sign-off   setup +0.223    0            +0.060   0         0      1,106,399 cell    Release 1.0 run
release at 1f82863;              of both    (sign-off                    at fast                   (sign-off)
every stage kept                 levels,    view)
by hash from the                 release
skew closure run)                bars
skew breakdown (the    1f82863   read only  --              --           --       --        --     --                Clock skew breakdown of
release 1.0 tree                                                                                                     release 1.0
stage and final
database, three
corners)
tree trials (new       5d0715a   tree       core +0.093     0            +0.078   --        --     not recorded      Release 1.1 run, Trials on
tree stage; two                  stage      (placement                   at fast                                     the way
builds stopped on                           parasitics)
errors, the third
reads 0.434 ns of
core_clk skew)
trial build of         5d0715a   sign-off   setup +0.299    0            +0.061   0         0      not recorded      Release 1.1 run
5d0715a (beside the              of the     (flow view                   at fast
release; revision                block,     +0.299)
sign-off killed                  stopped
out of memory,
build stopped)
release 1.1 (make      5d0715a   sign-off   setup +0.299    0            +0.061   0         0      1,111,436 cell    Release 1.1 run
release from an                  of both    (sign-off                    at fast                   (sign-off)
empty build folder;              levels,    view)
core_clk skew 0.480              release
ns at slow)                      bars
frame-done trials      92a2c3b   GDS,       setup +0.224,   0            +0.061   0         0      not recorded      Release 1.2 run, How the run
(ECO stage on the      and       partial    then +0.265                  at fast                                     was made
1.1 database; first    earlier   sign-off   (flow view)
with a long tap on
the coder's state,
then taps by their
drivers; fanout 10
found)
start of release 1.2   0d44c0b   GDS        setup +0.299    0            +0.061   0         0      equal to 1.1      Release 1.2 run
(make gds from an                           (flow view)                  at fast                   (byte for byte)
empty build folder)
release 1.2 (make      ca3465c   sign-off   setup +0.265    0            +0.061   0         0      1,111,997 cell    Release 1.2 run
release; start kept              of both    (sign-off                    at fast                   (sign-off)
by hash; frame-done              new        view)
levels, 37 cells                 levels,
changed)                         release
                                 bars
release 1.3 trials     53a58cf   tree       core_clk skew   --           --       --        --     not recorded      Release 1.3 run, How the run
(new RTL; floorplan    to        stage,     1.019 ns, then                                                           was made
guard, tree-stage      fc70704   global     0.636 ns
typing, split below              route      (trial);
a clock gate)                               global route
                                            -5.175
release 1.3 (make      80ca4ed   sign-off   setup +0.345    0            +0.061   0         0      1,051,586 cell    Release 1.3 run
release flow from an             of both    (sign-off                    at fast                   (sign-off)
empty build folder;              levels,    view)
full recording                   every
sign-offs; core_clk              check
skew 0.477 ns)
release 1.4 (full      c61ab95   sign-off   setup +0.441    0            +0.051   0         0      1,155,747 cell    Release 1.4 run
transform; first                 of both    (sign-off                    at fast                   
route 0.780 ns of                levels,    view)
core_clk skew, then              every
the slew stage's                 check
trim: 0.504 ns)
pad-line build,        04cc656   sign-off   setup +0.375    0            +0.061   0         not    not recorded      Release 1.5 run
first recordings       to        (clocks    (flow view)                  at fast             run                      (Layout)
(one register at       9bec469   failed,
0.259 ns of clock                then
slew, then a net                 para-
named as its buffer)             sitics)
release 1.5 (pad       d5ca98b   sign-off   setup +0.375    0            +0.061   0         0      1,155,971 cell    Release 1.5 run
line waits for the               of both    (sign-off                    at fast                   (Sign-off)
pass timer)                      levels,    view)
                                 every
                                 check
release 1.6 (pass      e71465d   sign-off   setup +0.381    0            +0.052   0         0      1,152,400 cell    Release 1.6 run
timer run out at a     to        of both    (sign-off                    at fast
frame start; build     d96cce9   levels,    view)
from an empty                    every
folder)                          check
=====================  ========  =========  ==============  ===========  =======  ========  =====  ================  ==============================
