# Output FIFO pointer proof

SHELL := /bin/bash

FORMAL_BUILD ?= build/formal
FORMAL_JOBS ?= 2
FORMAL_TIMEOUT ?= 2460
FORMAL_TASKS := writes reads cover bmc
FORMAL_FAULT := $(FORMAL_BUILD)/fault
FORMAL_PROGRESS := \] engine_[0-9]+: (abc|smtbmc) |summary: +(Elapsed clock|engine_|failed|reached|counterexample)|DONE|ERROR

.PHONY: fifo-proof fifo-proof-fault

# Engine run time of one task, from its log: $(call engine_time,TASK_FOLDER)
# Sby's own elapsed times count from the start of the whole run.
engine_time = start=$$(grep -m1 'engine_0: starting process' $(1)/logfile.txt 2>/dev/null | cut -d' ' -f2); \
  end=$$(grep -m1 'engine_0: finished' $(1)/logfile.txt 2>/dev/null | cut -d' ' -f2); \
  if [ -n "$$start" ] && [ -n "$$end" ]; then \
    echo ", engine $$(( ($$(date -d $$end +%s) - $$(date -d $$start +%s) + 86400) % 86400 )) s"; \
  fi

# Sby takes the source files relative to the folder it runs in. It can hang
# after a task's own timeout, so the whole run is stopped after
# FORMAL_TIMEOUT seconds too. The bounded task takes about 8 minutes alone,
# but beside both levels' sign-off in make signoff it passed 840 s without
# an answer, so each task gets 2,400 s. A task passes only on PASS in its status file,
# so a failed, undecided, timed-out or missing task fails the target.
fifo-proof:
	@mkdir -p $(FORMAL_BUILD)
	@rm -rf $(foreach task,$(FORMAL_TASKS),$(FORMAL_BUILD)/out_fifo_$(task))
	@echo "fifo-proof: tasks $(FORMAL_TASKS), $(FORMAL_JOBS) at a time, log in $(FORMAL_BUILD)/fifo_proof.log"
	@start=$$(date +%s); \
	( cd tests/formal && timeout -k 10 $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) --prefix $(abspath $(FORMAL_BUILD))/out_fifo out_fifo.sby $(FORMAL_TASKS) ) 2>&1 | \
	  tee $(FORMAL_BUILD)/fifo_proof.log | grep --line-buffered -E '$(FORMAL_PROGRESS)'; \
	echo "fifo-proof: sby finished in $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for task in $(FORMAL_TASKS); do \
	  result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/out_fifo_$$task/status 2>/dev/null); \
	  echo "fifo-proof: $$task $${result:-NO RESULT}$$($(call engine_time,$(FORMAL_BUILD)/out_fifo_$$task))"; \
	  [ "$$result" = PASS ] || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "fifo-proof: FAILED"; exit 1; fi; \
	echo "fifo-proof: every task passed"

# Plant a fault in a copy of the RTL: both bank pointers cross in binary,
# which is correct until a synchronizer bit resolves late. The target
# passes only when each proof task fails with a counterexample trace.
fifo-proof-fault:
	@rm -rf $(FORMAL_FAULT)
	@mkdir -p $(FORMAL_FAULT)/tests/formal $(FORMAL_FAULT)/rtl
	@cp tests/formal/* $(FORMAL_FAULT)/tests/formal/
	@cp rtl/reset_sync.sv $(FORMAL_FAULT)/rtl/
	@sed -e '0,/return value ^ (value >> 1);/s//return value;/' \
	  -e '0,/value\[i\] = value\[i + 1\] ^ gray\[i\];/s//value[i] = gray[i];/' \
	  rtl/out_fifo.sv > $(FORMAL_FAULT)/rtl/out_fifo.sv
	@changed=$$(diff rtl/out_fifo.sv $(FORMAL_FAULT)/rtl/out_fifo.sv | grep -c '^>'); \
	if [ "$$changed" -ne 2 ]; then echo "fifo-proof-fault: the fault was not planted ($$changed lines changed)"; exit 1; fi; \
	echo "fifo-proof-fault: planted binary pointers in $(FORMAL_FAULT)/rtl/out_fifo.sv"
	@start=$$(date +%s); \
	( cd $(FORMAL_FAULT)/tests/formal && timeout -k 10 $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) --prefix $(abspath $(FORMAL_FAULT))/out_fifo out_fifo.sby writes reads ) 2>&1 | \
	  tee $(FORMAL_FAULT)/fifo_proof_fault.log | grep --line-buffered -E '$(FORMAL_PROGRESS)'; \
	echo "fifo-proof-fault: sby finished in $$(( $$(date +%s) - start )) s"; \
	failed=0; \
	for task in writes reads; do \
	  result=$$(cut -d' ' -f1 $(FORMAL_FAULT)/out_fifo_$$task/status 2>/dev/null); \
	  if [ "$$result" = FAIL ] && ls $(FORMAL_FAULT)/out_fifo_$$task/engine_*/trace*.vcd > /dev/null 2>&1; then \
	    echo "fifo-proof-fault: $$task FAIL with a counterexample$$($(call engine_time,$(FORMAL_FAULT)/out_fifo_$$task)), as expected"; \
	  else \
	    echo "fifo-proof-fault: $$task $${result:-NO RESULT}, expected FAIL with a counterexample"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "fifo-proof-fault: FAILED, the proof missed the planted fault"; exit 1; fi; \
	echo "fifo-proof-fault: the proof fails on the planted fault"
