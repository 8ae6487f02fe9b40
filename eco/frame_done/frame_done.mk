# Frame-done levels: the STATUS.FRAME_DONE change as an ECO on the block

FD_SRC := build/frame_done/src
FD_PATCHES := eco/frame_done/rtl.patch $(wildcard eco/frame_done/bench.patch)
FD_DESIGN_JSON := $(FD_SRC)/design.json

.PHONY: frame-done-sources frame-done-bench frame-done-function

# Patch a copy of the sources
# The copy is laid anew every time, and the stages that read it compare
# content hashes, so an unchanged patch rebuilds nothing.
frame-done-sources:
	@rm -rf $(FD_SRC)
	@mkdir -p $(FD_SRC)
	@cp -r rtl tb model tests design.json $(FD_SRC)/
	@for patch in $(FD_PATCHES); do \
	  echo "frame-done-sources: applying $$patch"; \
	  patch -s -p1 -d $(FD_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/frame_done/design.py $(FD_SRC)/design.json $(FD_SRC) > $(FD_DESIGN_JSON).tmp && mv $(FD_DESIGN_JSON).tmp $(FD_DESIGN_JSON)
	@echo "frame-done-sources: patched sources in $(FD_SRC)"

frame-done-bench: frame-done-sources
	signoff run signoff/xsenc_frame_done.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/frame_done_bench

frame-done-function: frame-done-sources
	signoff run signoff/xsenc_frame_done.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/frame_done_function

# Build the frame-done block from the block's final database
# The block is built first, as make gds builds it. The stages then run in a
# make of their own with BUILD set to the new level's folder and the
# patched design description, so that its synthesis reads the patched RTL.
FD_BUILD ?= build/xsenc_frame_done
FD_ECO_BUILD ?= build/xsenc_eco_frame_done

.PHONY: frame-done frame-done-stages fd-delta fd-eco fd-final fd-gds frame-done-eco

frame-done: gds frame-done-sources
	@$(MAKE) --no-print-directory frame-done-stages BUILD=$(FD_BUILD) FD_START=$(BUILD) DESIGN_JSON=$(FD_DESIGN_JSON)

frame-done-stages: synth fd-gds

# Map the added logic
fd-delta:
	$(call stage,delta,eco/frame_done/delta.sv eco/frame_done/delta_synth.tcl $(FLOW_SETTINGS),$(YOSYS) eco/frame_done/delta_synth.tcl)

# Add, place, repair and route the change on the start's final database
fd-eco: fd-delta
	$(call stage,eco,eco/frame_done/eco.tcl eco/session.tcl flow/corners.tcl flow/parasitics.tcl $(OPENROAD_SETTINGS) $(BUILD)/delta.hash $(FD_START)/final.hash,\
	  XSENC_FD_START=$(FD_START) $(OPENROAD) eco/frame_done/eco.tcl)

fd-final: fd-eco
	$(call stage,final,eco/frame_done/final.tcl flow/corners.tcl flow/parasitics.tcl $(OPENROAD_SETTINGS) $(BUILD)/eco.hash,$(OPENROAD) eco/frame_done/final.tcl)

fd-gds: fd-final
	$(call stage,gds,$(BUILD)/final.hash,\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  klayout -zz -rd design_name=xsenc -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file= -rd out_file=$(BUILD)/xsenc.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  echo "gds: wrote $(BUILD)/xsenc.gds")

# The pin revision of the frame-done block, by the revision's own stages
frame-done-eco: frame-done
	@$(MAKE) --no-print-directory eco-stages BUILD=$(FD_ECO_BUILD) ECO_BASE=$(FD_BUILD)

# Hand-off views of both frame-done levels
.PHONY: frame-done-views

frame-done-views: frame-done-eco
	@$(MAKE) --no-print-directory views BUILD=$(FD_BUILD) VIEWS_DIR=$(FD_BUILD)/views VIEWS_AFTER= VIEWS_GDS_AFTER=
	@$(MAKE) --no-print-directory eco-views ECO_BUILD=$(FD_ECO_BUILD)

# Own checks of the frame-done levels
.PHONY: start-check skew-target fd-check-floorplan fd-check-clock-tree fd-eco-check-floorplan fd-eco-check-clock-tree

# The start is release 1.1's block
# eco/frame_done/start.sha256 holds the hash of the final database of the
# release 1.1 build. A rebuilt start must match it byte for byte.
START_HASH_FILE ?= eco/frame_done/start.sha256
start-check: gds
	@expected=$$(cut -d' ' -f1 $(START_HASH_FILE)); \
	actual=$$(sha256sum $(BUILD)/final.odb | cut -d' ' -f1); \
	echo "start-check: $(BUILD)/final.odb $$actual"; \
	echo "start-check: release 1.1 $$expected"; \
	if [ -n "$$expected" ] && [ "$$actual" = "$$expected" ]; then echo "start-check: pass, the start is release 1.1's final database"; \
	else echo "start-check: FAIL, the start differs from release 1.1's final database"; exit 1; fi

# Skew of every domain at slow against the 0.54 ns target
# The clock tree check passes up to the 0.6 ns limit and prints the target
# beside each skew. A release is made only with the target met.
SKEW_LOGS ?= $(FD_BUILD)/logs/check_clock_tree_slow.log $(FD_ECO_BUILD)/logs/check_clock_tree_slow.log
skew-target:
	@failed=0; \
	for log in $(SKEW_LOGS); do \
	  for clock in core_clk axil_clk link_clk; do \
	    line=$$(grep "^check: $$clock skew: " $$log 2>/dev/null); \
	    if [ -z "$$line" ]; then echo "skew-target: no $$clock skew in $$log"; failed=1; continue; fi; \
	    skew=$$(echo "$$line" | sed -n 's/.*: [a-zA-Z]*, \([0-9.]*\) ns over.*/\1/p'); \
	    if [ -n "$$skew" ] && awk "BEGIN { exit !($$skew <= 0.54) }"; then \
	      echo "skew-target: $$log $$clock $$skew ns, target 0.54 ns met"; \
	    else echo "skew-target: $$log $$clock '$$skew' ns, target 0.54 ns MISSED"; failed=1; fi; \
	  done; \
	done; \
	exit $$failed

# Floorplan, pins, utilization and scan chains of each level's final database
fd-check-floorplan:
	@mkdir -p $(FD_BUILD)/logs
	@XSENC_CHECK_ECO=$(FD_BUILD)/final.odb XSENC_CHECK_PINS=base $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FD_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; \
	grep '^check' $(FD_BUILD)/logs/check_floorplan.log; \
	if [ $$status -ne 0 ]; then echo "fd-check-floorplan: FAILED, see $(FD_BUILD)/logs/check_floorplan.log"; exit 1; fi

fd-eco-check-floorplan:
	@mkdir -p $(FD_ECO_BUILD)/logs
	@XSENC_CHECK_ECO=$(FD_ECO_BUILD)/final.odb XSENC_CHECK_START=$(FD_BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FD_ECO_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; \
	grep '^check' $(FD_ECO_BUILD)/logs/check_floorplan.log; \
	if [ $$status -ne 0 ]; then echo "fd-eco-check-floorplan: FAILED, see $(FD_ECO_BUILD)/logs/check_floorplan.log"; exit 1; fi

# Clock trees at every corner beside the start's, which make check-clock-tree
# CLOCK_STAGE=final writes first
fd-check-clock-tree:
	@$(MAKE) --no-print-directory eco-check-clock-tree ECO_BUILD=$(FD_BUILD)

fd-eco-check-clock-tree:
	@$(MAKE) --no-print-directory eco-check-clock-tree BUILD=$(FD_BUILD) ECO_BUILD=$(FD_ECO_BUILD)

# Sign-off of the frame-done levels
# As for the block and the revision, every step runs even when an earlier
# one fails, and the summary names each one's result.
FD_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/xsenc_frame_done
FD_ECO_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/xsenc_eco_frame_done
FD_SIGNOFF_VARS = -D build=$(BUILD) -D fd_build=$(FD_BUILD)
FD_ECO_SIGNOFF_VARS = -D fd_build=$(FD_BUILD) -D eco_build=$(FD_ECO_BUILD)

.PHONY: frame-done-signoff fd-signoff-block fd-signoff-eco

fd-signoff-block:
	@mkdir -p $(FD_BUILD)/logs; \
	summary=$(FD_BUILD)/logs/signoff_summary.txt; : > $$summary; \
	step() { \
	  name=$$1; shift; \
	  echo "fd-signoff-block: $$name"; \
	  if "$$@"; then echo "$$name: pass" >> $$summary; else echo "$$name: FAIL" >> $$summary; fi; \
	}; \
	step "signoff run" signoff run signoff/xsenc_frame_done.toml $(FD_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(FD_SIGNOFF_RUN) $(SIGNOFF_FLAGS); \
	step "floorplan and scan check" $(MAKE) --no-print-directory fd-check-floorplan; \
	step "scan shift simulation" $(MAKE) --no-print-directory scan-shift BUILD=$(FD_BUILD); \
	step "four-state reset simulation" $(MAKE) --no-print-directory reset-xcheck BUILD=$(FD_BUILD); \
	step "scan shift simulation fails on a cut chain" $(MAKE) --no-print-directory scan-shift-fault BUILD=$(FD_BUILD); \
	step "reset simulation fails on a flop without reset" $(MAKE) --no-print-directory reset-xcheck-fault BUILD=$(FD_BUILD); \
	step "FIFO pointer proof" $(MAKE) --no-print-directory fifo-proof; \
	step "FIFO pointer proof fails on binary pointers" $(MAKE) --no-print-directory fifo-proof-fault; \
	echo; echo "fd-signoff-block summary:"; cat $$summary; \
	! grep -q FAIL $$summary

fd-signoff-eco:
	@mkdir -p $(FD_ECO_BUILD)/logs; \
	summary=$(FD_ECO_BUILD)/logs/signoff_summary.txt; : > $$summary; \
	step() { \
	  name=$$1; shift; \
	  echo "fd-signoff-eco: $$name"; \
	  if "$$@"; then echo "$$name: pass" >> $$summary; else echo "$$name: FAIL" >> $$summary; fi; \
	}; \
	step "signoff run" signoff run signoff/xsenc_eco_frame_done.toml $(FD_ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(FD_ECO_SIGNOFF_RUN) $(SIGNOFF_FLAGS); \
	step "floorplan, pin and utilization check" $(MAKE) --no-print-directory fd-eco-check-floorplan; \
	step "clock tree check" $(MAKE) --no-print-directory fd-eco-check-clock-tree; \
	echo; echo "fd-signoff-eco summary:"; cat $$summary; \
	! grep -q FAIL $$summary

# Build the start and both frame-done levels with their views, check the
# start and the clock trees, then sign off both levels side by side
frame-done-signoff:
	@mkdir -p $(FD_BUILD)/logs; \
	summary=$(FD_BUILD)/logs/signoff_flow_summary.txt; : > $$summary; \
	rm -f $(FD_BUILD)/logs/signoff_summary.txt $(FD_ECO_BUILD)/logs/signoff_summary.txt; \
	step() { \
	  name=$$1; shift; \
	  echo "frame-done-signoff: $$name"; \
	  if "$$@"; then echo "$$name: pass" >> $$summary; else echo "$$name: FAIL" >> $$summary; fi; \
	}; \
	start=$$(date +%s); \
	step "start flow" $(MAKE) --no-print-directory gds; \
	step "start check" $(MAKE) --no-print-directory start-check; \
	step "start clock tree check" $(MAKE) --no-print-directory check-clock-tree CLOCK_STAGE=final; \
	step "frame-done flow and views" $(MAKE) --no-print-directory frame-done-views; \
	step "frame-done clock tree check" $(MAKE) --no-print-directory fd-check-clock-tree; \
	step "frame-done revision clock tree check" $(MAKE) --no-print-directory fd-eco-check-clock-tree; \
	step "skew target" $(MAKE) --no-print-directory skew-target; \
	echo "frame-done-signoff: flow done in $$(( $$(date +%s) - start )) s"; \
	$(MAKE) --no-print-directory -j 2 fd-signoff-block fd-signoff-eco; \
	echo "frame-done-signoff: done in $$(( $$(date +%s) - start )) s"; \
	echo; echo "frame-done-signoff summary, flow:"; cat $$summary; \
	echo; echo "frame-done-signoff summary, block xsenc_frame_done:"; cat $(FD_BUILD)/logs/signoff_summary.txt; \
	echo; echo "frame-done-signoff summary, revision xsenc_eco_frame_done:"; cat $(FD_ECO_BUILD)/logs/signoff_summary.txt; \
	failed=0; \
	for file in $$summary $(FD_BUILD)/logs/signoff_summary.txt $(FD_ECO_BUILD)/logs/signoff_summary.txt; do \
	  if [ ! -s $$file ]; then echo "frame-done-signoff: no summary in $$file"; failed=1; fi; \
	  if grep -q FAIL $$file 2>/dev/null; then failed=1; fi; \
	done; \
	exit $$failed

# Continuous integration of the frame-done levels
# The patched sources' model test, bench, coverage and mutants, then the
# early sign-off runs of both levels on the patched RTL's synthesized
# netlist, since CI places neither level.
.PHONY: frame-done-ci

frame-done-ci: frame-done-function
	cd $(FD_SRC) && $(PYTHON) tests/test_model.py
	@$(MAKE) --no-print-directory synth BUILD=$(FD_BUILD) DESIGN_JSON=$(FD_DESIGN_JSON)
	signoff run signoff/xsenc_frame_done.toml --early $(FD_BUILD)/synth.v $(FD_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/frame_done_early
	signoff run signoff/xsenc_eco_frame_done.toml --early $(FD_BUILD)/synth.v $(FD_ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_frame_done_early
