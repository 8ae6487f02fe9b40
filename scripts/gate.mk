# Gate-level simulations

NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
GATESIM := $(BUILD)/gatesim
FAULT_PORT ?= m_axis_tvalid

.PHONY: scan-shift reset-xcheck scan-shift-fault reset-xcheck-fault

scan-shift:
	@mkdir -p $(BUILD)/logs
	@set -o pipefail; scripts/scan_shift.sh $(NETLIST) $(SCAN_CHAINS) $(GATESIM)/scan_shift 2>&1 | tee $(BUILD)/logs/scan_shift.log

reset-xcheck:
	@mkdir -p $(BUILD)/logs
	@set -o pipefail; scripts/reset_xcheck.sh $(NETLIST) $(GATESIM)/reset_xcheck 2>&1 | tee $(BUILD)/logs/reset_xcheck.log

# Fault runs
# Each passes only when its check fails on a copy of the netlist with one
# known fault, and for that fault.
scan-shift-fault:
	@mkdir -p $(BUILD)/logs $(GATESIM)/scan_shift_fault
	@set -o pipefail; { $(PYTHON) scripts/scan_shift_fault.py $(NETLIST) $(GATESIM)/scan_shift_fault/netlist.v && \
	  ! scripts/scan_shift.sh $(GATESIM)/scan_shift_fault/netlist.v $(SCAN_CHAINS) $(GATESIM)/scan_shift_fault; } 2>&1 | \
	  tee $(BUILD)/logs/scan_shift_fault.log
	@grep -q '^scan_shift: chain [0-7] FAIL' $(BUILD)/logs/scan_shift_fault.log || { echo "scan-shift-fault: no chain failed"; exit 1; }
	@echo "scan-shift-fault: the check failed on the cut chain"

reset-xcheck-fault:
	@mkdir -p $(BUILD)/logs $(GATESIM)/reset_xcheck_fault
	@set -o pipefail; { $(PYTHON) scripts/reset_xcheck_fault.py $(NETLIST) $(GATESIM)/reset_xcheck_fault/netlist.v $(FAULT_PORT) && \
	  ! scripts/reset_xcheck.sh $(GATESIM)/reset_xcheck_fault/netlist.v $(GATESIM)/reset_xcheck_fault; } 2>&1 | \
	  tee $(BUILD)/logs/reset_xcheck_fault.log
	@grep -q '^reset_xcheck: $(FAULT_PORT) *FAIL' $(BUILD)/logs/reset_xcheck_fault.log || { echo "reset-xcheck-fault: $(FAULT_PORT) did not fail"; exit 1; }
	@echo "reset-xcheck-fault: the check failed on $(FAULT_PORT)"
