# Hand-off views

VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC_VIEW ?= signoff
VIEWS_FUNC_SDC ?= flow/xsenc_func.sdc

# Targets that build the database and the GDS that the views are taken from
# The ECO revision's views clear both, since its own targets build them.
VIEWS_AFTER ?= final
VIEWS_GDS_AFTER ?= gds

VIEW_CORNERS := slow typ fast
VIEW_SETTINGS := flow/views.tcl flow/config.tcl $(DESIGN_JSON) $(BUILD)/final.hash
export XSENC_VIEWS := $(VIEWS_DIR)

# Capacitance scale of each corner's SPEF
# The kit's extraction rules give one nominal corner, and sign-off reads the
# slow corner 12% higher and the fast corner 12% lower.
spef_scale_slow := 1.12
spef_scale_typ := 1
spef_scale_fast := 0.88

# View runner: $(call view,NAME,INPUTS,COMMAND)
# A view is written again when the hash of its inputs changes, as a stage is.
# Its hash and log stay in VIEWS_DIR, so that views can be written from a
# database of another build folder without writing into it.
define view
	@mkdir -p $(VIEWS_DIR)/logs
	@hash=$$( set -o pipefail; { cat $(2) && echo "$(VIEWS_SDC_VIEW)"; } | sha256sum | cut -d' ' -f1 ) || { echo "views-$(1): an input is missing"; exit 1; }; \
	if [ -f $(VIEWS_DIR)/$(1).hash ] && [ "$$(cat $(VIEWS_DIR)/$(1).hash)" = "$$hash" ]; then \
	  echo "views-$(1): inputs unchanged, kept"; \
	else \
	  echo "views-$(1): writing, log in $(VIEWS_DIR)/logs/$(1).log"; \
	  rm -f $(VIEWS_DIR)/$(1).hash; \
	  start=$$(date +%s); \
	  if ! ( $(3) ) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(VIEWS_DIR)/logs/$(1).log; \
	    echo "views-$(1): FAILED"; \
	    exit 1; \
	  fi; \
	  grep -E '^(views|lef):' $(VIEWS_DIR)/logs/$(1).log || true; \
	  echo "views-$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo $$hash > $(VIEWS_DIR)/$(1).hash; \
	fi
endef

.PHONY: views views-gds views-lef views-netlist views-spef views-sdc views-liberty $(addprefix views-liberty-,$(VIEW_CORNERS))

views: views-gds views-lef views-netlist views-spef views-sdc views-liberty

views-gds: $(VIEWS_GDS_AFTER)
	$(call view,gds,$(BUILD)/gds.hash,cp $(BUILD)/xsenc.gds $(VIEWS_DIR)/xsenc.gds && echo "views: copied $(BUILD)/xsenc.gds")

# Abstract in the team's pin order
views-lef: $(VIEWS_AFTER)
	$(call view,lef,flow/views_lef.tcl flow/pins.tcl scripts/lef_pin_order.py rtl/xsenc.sv $(VIEW_SETTINGS),\
	  $(OPENROAD) flow/views_lef.tcl && \
	  $(PYTHON) scripts/lef_pin_order.py rtl/xsenc.sv $(VIEWS_DIR)/pin_order.txt $(VIEWS_DIR)/xsenc_unordered.lef $(VIEWS_DIR)/xsenc.lef && \
	  rm $(VIEWS_DIR)/xsenc_unordered.lef)

views-netlist: $(VIEWS_AFTER)
	$(call view,netlist,flow/views_netlist.tcl $(VIEW_SETTINGS),$(OPENROAD) flow/views_netlist.tcl)

# Parasitics per corner
views-spef: $(VIEWS_AFTER)
	$(call view,spef,flow/views.mk $(BUILD)/final.hash,\
	  $(foreach corner,$(VIEW_CORNERS),\
	    sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(spef_scale_$(corner)) PF/' $(BUILD)/final.spef > $(VIEWS_DIR)/xsenc_$(corner).spef && \
	    head -n 20 $(VIEWS_DIR)/xsenc_$(corner).spef | grep -qx '\*C_UNIT $(spef_scale_$(corner)) PF' && \
	    echo "views: wrote $(VIEWS_DIR)/xsenc_$(corner).spef with C_UNIT $(spef_scale_$(corner)) PF" &&) true)

views-sdc: views-spef
	$(call view,sdc,flow/views_sdc.tcl $(VIEWS_FUNC_SDC) flow/xsenc_shift.sdc $(VIEW_SETTINGS) $(VIEWS_DIR)/spef.hash,\
	  for mode in func shift; do \
	    XSENC_VIEW_MODE=$$mode XSENC_SDC_VIEW=$(VIEWS_SDC_VIEW) XSENC_VIEW_FUNC_SDC=$(VIEWS_FUNC_SDC) $(OPENROAD) flow/views_sdc.tcl || exit 1; \
	  done)

# Timing models, one session per corner
views-liberty: $(addprefix views-liberty-,$(VIEW_CORNERS))

$(addprefix views-liberty-,$(VIEW_CORNERS)): views-liberty-%: views-spef
	$(call view,liberty-$*,flow/views_liberty.tcl $(VIEWS_FUNC_SDC) $(VIEW_SETTINGS) $(VIEWS_DIR)/spef.hash,\
	  XSENC_VIEW_CORNER=$* XSENC_SDC_VIEW=$(VIEWS_SDC_VIEW) XSENC_VIEW_FUNC_SDC=$(VIEWS_FUNC_SDC) $(OPENROAD) flow/views_liberty.tcl)
