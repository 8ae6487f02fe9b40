# ECO revision

ECO_BUILD ?= build/xsenc_eco
ECO_SIGNOFF_RUN ?= $(SIGNOFF_OUT)/xsenc_eco
ECO_SETTINGS = eco/session.tcl eco/xsenc_eco_func.sdc flow/pins.tcl flow/corners.tcl flow/parasitics.tcl $(OPENROAD_SETTINGS)
ECO_SIGNOFF_VARS = -D build=$(BUILD) -D eco_build=$(ECO_BUILD)

.PHONY: eco eco-stages eco-pins eco-repair eco-final eco-compare eco-gds
.PHONY: eco-views eco-signoff eco-early eco-check-floorplan eco-check-clock-tree

# Build the revision from the base's final database
# The base is taken as it stands, so make gds builds it first. The stages
# run in a make of their own with BUILD set to the revision's folder, where
# the stage runner keeps their hashes and logs.
eco:
	@$(MAKE) --no-print-directory eco-stages BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD)

eco-stages: eco-gds eco-compare

eco-pins:
	$(call stage,pins,eco/pins.tcl $(ECO_SETTINGS) $(ECO_BASE)/final.hash,XSENC_ECO_BASE=$(ECO_BASE) $(OPENROAD) eco/pins.tcl)

eco-repair: eco-pins
	$(call stage,repair,eco/repair.tcl eco/extract.tcl $(ECO_SETTINGS) $(BUILD)/pins.hash,$(OPENROAD) eco/extract.tcl && $(OPENROAD) eco/repair.tcl)

eco-final: eco-repair
	$(call stage,final,eco/final.tcl $(ECO_SETTINGS) $(BUILD)/repair.hash,$(OPENROAD) eco/final.tcl)

# Cells and wires changed against the base
eco-compare: eco-final
	$(call stage,compare,eco/compare.py $(ECO_BASE)/final.hash $(BUILD)/final.hash,\
	  $(PYTHON) eco/compare.py $(ECO_BASE)/final.def $(BUILD)/final.def > $(BUILD)/reports/compare.txt && \
	  cat $(BUILD)/reports/compare.txt)

# Stream the GDS as the base's gds target does, from the DEF's own folder
eco-gds: eco-final
	$(call stage,gds,$(BUILD)/final.hash,\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD) \
	    --map-files $(PLATFORM_DIR)/sg13g2.map && \
	  klayout -zz -rd design_name=xsenc -rd in_def=$(BUILD)/final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file= -rd out_file=$(BUILD)/xsenc.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py && \
	  echo "gds: wrote $(BUILD)/xsenc.gds")

# Hand-off views of the revision, from its own database and GDS
eco-views:
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views \
	  VIEWS_AFTER= VIEWS_GDS_AFTER= VIEWS_FUNC_SDC=eco/xsenc_eco_func.sdc

# Floorplan, pin sides and utilization of the revision
eco-check-floorplan:
	@mkdir -p $(ECO_BUILD)/logs
	@XSENC_CHECK_ECO=$(ECO_BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl > $(ECO_BUILD)/logs/check_floorplan.log 2>&1; \
	status=$$?; \
	grep '^check' $(ECO_BUILD)/logs/check_floorplan.log; \
	if [ $$status -ne 0 ]; then echo "eco-check-floorplan: FAILED, see $(ECO_BUILD)/logs/check_floorplan.log"; exit 1; fi

# Clock trees of the revision at every corner, beside the base's
# The base's figures are those of its own check of the final database
# (make check-clock-tree CLOCK_STAGE=final), which make signoff runs first.
eco-check-clock-tree:
	@mkdir -p $(ECO_BUILD)/logs
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  XSENC_BUILD=$(ECO_BUILD) CLOCK_STAGE=final CLOCK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl \
	    > $(ECO_BUILD)/logs/check_clock_tree_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^check' $(ECO_BUILD)/logs/check_clock_tree_$$corner.log; \
	  if [ $$status -ne 0 ]; then echo "eco-check-clock-tree: $$corner FAILED, see $(ECO_BUILD)/logs/check_clock_tree_$$corner.log"; failed=1; fi; \
	  base_log=$(BUILD)/logs/check_clock_tree_$$corner.log; \
	  if ! grep -q "^check: final database at the $$corner corner" $$base_log 2>/dev/null; then \
	    echo "eco-check-clock-tree: no check of the base's final database at $$corner in $$base_log"; failed=1; continue; \
	  fi; \
	  for clock in core_clk axil_clk link_clk; do \
	    for item in insertion skew; do \
	      base=$$(sed -n "s/^check: $$clock $$item: [a-zA-Z]*, \([0-9.]*\) ns.*/\1/p" $$base_log); \
	      revision=$$(sed -n "s/^check: $$clock $$item: [a-zA-Z]*, \([0-9.]*\) ns.*/\1/p" $(ECO_BUILD)/logs/check_clock_tree_$$corner.log); \
	      if [ -z "$$base" ] || [ -z "$$revision" ]; then echo "eco-check-clock-tree: no $$clock $$item at $$corner"; failed=1; continue; fi; \
	      echo "$$corner $$clock $$item: base $$base ns, revision $$revision ns, difference $$(awk "BEGIN { printf \"%+.3f\", $$revision - $$base }") ns"; \
	    done; \
	  done; \
	done; \
	exit $$failed

# Sign-off of the revision
# The flow, the sign-off command and the own checks each run even when an
# earlier one fails, and the summary names each one's result.
eco-signoff:
	@mkdir -p $(ECO_BUILD)/logs; \
	summary=$(ECO_BUILD)/logs/signoff_summary.txt; : > $$summary; \
	step() { \
	  name=$$1; shift; \
	  echo "eco-signoff: $$name"; \
	  if "$$@"; then echo "$$name: pass" >> $$summary; else echo "$$name: FAIL" >> $$summary; fi; \
	}; \
	step "ECO flow" $(MAKE) --no-print-directory eco; \
	step "ECO views" $(MAKE) --no-print-directory eco-views; \
	step "signoff run" signoff run signoff/xsenc_eco.toml $(ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_RUN) $(SIGNOFF_FLAGS); \
	step "floorplan, pin and utilization check" $(MAKE) --no-print-directory eco-check-floorplan; \
	step "clock tree check" $(MAKE) --no-print-directory eco-check-clock-tree; \
	echo; echo "eco-signoff summary:"; cat $$summary; \
	! grep -q FAIL $$summary

# Early sign-off of the revision's constraints on the base's placed design
eco-early: place
	signoff run signoff/xsenc_eco.toml --early $(BUILD)/place.odb $(ECO_SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco_early
