# hand-off views
# The same rules serve every revision, each into the views folder of its own
# build folder: views-base from $(VIEWS_BASE_DIR), views-a1 from
# $(VIEWS_A1_DIR), views-eco from $(VIEWS_ECO_DIR). The first mode of each
# list gives the timing models.
VIEWS_BASE_DIR ?= $(BUILD_DIR)
VIEWS_A1_DIR ?= $(or $(A1_DIR),build/$(BLOCK)_a1)
VIEWS_ECO_DIR ?= $(or $(ECO_DIR),build/$(BLOCK)_eco)
VIEWS_BASE_MODES ?= func shift
VIEWS_A1_MODES ?= func shift
VIEWS_ECO_MODES ?= func_eco shift

# Parasitics are extracted as in the final stage, with the RC that sign-off
# times at each corner (flow/lib/rc.tcl): the platform's rules, the LEF's
# cut resistances, and capacitance scaled by 1.12 at slow and 0.88 at fast.
VIEW_CORNERS := slow typ fast
VIEW_RC_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

.PHONY: views views-base views-a1 views-eco views-check-bad

views: views-base views-a1 views-eco

define view_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# revision name, build folder, modes
define view_rules
$(1)_VIEWS := $(2)/views
$(1)_WORK := $(2)/views/work
$(1)_MAIN_MODE := $(firstword $(3))
$(1)_VIEW_FILES := $(2)/views/$(BLOCK).gds $(2)/views/$(BLOCK).lef $(2)/views/$(BLOCK).v \
  $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(BLOCK).$(corner).spef $(2)/views/$(BLOCK).$(corner).lib) \
  $(foreach mode,$(3),$(2)/views/$(BLOCK).$(mode).sdc)

views-$(1): $$($(1)_VIEW_FILES) $(2)/views/work/clock_to_output.txt

$(2)/views/work/stamps/db.in: $(2)/final.odb FORCE
	$$(call view_hash,$(2)/final.odb)

$(2)/views/work/stamps/gds.in: $(2)/final.gds FORCE
	$$(call view_hash,$(2)/final.gds)

$(2)/views/$(BLOCK).gds: $(2)/views/work/stamps/gds.in
	cp $(2)/final.gds $$@

$(2)/views/work/stamps/lef.in: $(2)/views/work/stamps/db.in FORCE
	$$(call view_hash,$$< $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/stages/views_lef.tcl)

$(2)/views/$(BLOCK).lef: $(2)/views/work/stamps/lef.in
	@mkdir -p $(2)/views/work/logs
	VIEW_DB=$(2)/final.odb VIEW_OUT=$$@ $(OPENROAD) $(FLOW_DIR)/stages/views_lef.tcl 2>&1 \
	  | tee $(2)/views/work/logs/lef.log | { grep -E "^views:|^\[ERROR|^Error" || true; }

$(2)/views/work/stamps/netlist.in: $(2)/views/work/stamps/db.in FORCE
	$$(call view_hash,$$< $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/stages/views_netlist.tcl)

$(2)/views/$(BLOCK).v: $(2)/views/work/stamps/netlist.in
	@mkdir -p $(2)/views/work/logs
	VIEW_DB=$(2)/final.odb VIEW_OUT=$$@ $(OPENROAD) $(FLOW_DIR)/stages/views_netlist.tcl 2>&1 \
	  | tee $(2)/views/work/logs/netlist.log | { grep -E "^\[ERROR|^Error" || true; }

$(foreach corner,$(VIEW_CORNERS),$(call view_corner_rules,$(1),$(2),$(corner)))
$(foreach mode,$(3),$(call view_mode_rules,$(1),$(2),$(mode)))

# The check fails the revision's views when the fast model carries the slow
# corner's clock-to-output.
$(2)/views/work/clock_to_output.txt: $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(BLOCK).$(corner).lib) scripts/views_clock_to_output.tcl
	tclsh scripts/views_clock_to_output.tcl $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(BLOCK).$(corner).lib) | tee $$@
endef

# revision name, build folder, corner
define view_corner_rules
$(2)/views/work/stamps/spef.$(3).in: $(2)/views/work/stamps/db.in FORCE
	$$(call view_hash,$$< $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/lib/rc.tcl $(FLOW_DIR)/stages/views_spef.tcl $(VIEW_RC_RULES),$(3))

$(2)/views/$(BLOCK).$(3).spef: $(2)/views/work/stamps/spef.$(3).in
	@mkdir -p $(2)/views/work/logs
	VIEW_DB=$(2)/final.odb VIEW_CORNER=$(3) VIEW_OUT=$$@ \
	  $(OPENROAD) $(FLOW_DIR)/stages/views_spef.tcl 2>&1 \
	  | tee $(2)/views/work/logs/spef.$(3).log | { grep -E "^\[ERROR|^Error" || true; }

$(2)/views/work/stamps/lib.$(3).in: $(2)/views/work/stamps/db.in FORCE
	$$(call view_hash,$$< $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/stages/views_model.tcl)

$(2)/views/$(BLOCK).$(3).lib: $(2)/views/work/stamps/lib.$(3).in $(2)/views/$(BLOCK).$(3).spef $(2)/views/$(BLOCK).$$($(1)_MAIN_MODE).sdc
	@mkdir -p $(2)/views/work/logs
	VIEW_DB=$(2)/final.odb VIEW_CORNER=$(3) VIEW_SPEF=$(2)/views/$(BLOCK).$(3).spef \
	  VIEW_SDC=$(2)/views/$(BLOCK).$$($(1)_MAIN_MODE).sdc VIEW_MODEL_SDC=$(2)/views/work/$(BLOCK).$(3).model.sdc VIEW_OUT=$$@ \
	  $(OPENROAD) $(FLOW_DIR)/stages/views_model.tcl 2>&1 \
	  | tee $(2)/views/work/logs/lib.$(3).log | { grep -E "^views:|^\[ERROR|^Error" || true; }

endef

# revision name, build folder, mode
define view_mode_rules
$(2)/views/work/stamps/sdc.$(3).in: $(2)/views/work/stamps/db.in FORCE
	$$(call view_hash,$$< constraints/$(BLOCK).$(3).sdc $(CONSTRAINTS) $(FLOW_COMMON) $(FLOW_DIR)/stages/views_sdc.tcl scripts/views_sdc_check.tcl)

$(2)/views/$(BLOCK).$(3).sdc: $(2)/views/work/stamps/sdc.$(3).in $(2)/views/$(BLOCK).slow.spef $(2)/views/$(BLOCK).fast.spef
	@mkdir -p $(2)/views/work/logs
	VIEW_DB=$(2)/final.odb VIEW_MODE_SDC=constraints/$(BLOCK).$(3).sdc \
	  VIEW_SPEF_SLOW=$(2)/views/$(BLOCK).slow.spef VIEW_SPEF_FAST=$(2)/views/$(BLOCK).fast.spef VIEW_OUT=$$@ \
	  $(OPENROAD) $(FLOW_DIR)/stages/views_sdc.tcl 2>&1 \
	  | tee $(2)/views/work/logs/sdc.$(3).log | { grep -E "^\[ERROR|^Error" || true; }
	CHECK_SDC=$$@ CHECK_DB=$(2)/final.odb $(OPENROAD) scripts/views_sdc_check.tcl 2>&1 \
	  | tee $(2)/views/work/logs/sdc_check.$(3).log | grep -E "^(PASS|FAIL)"
	grep -q "^PASS" $(2)/views/work/logs/sdc_check.$(3).log

endef

$(eval $(call view_rules,base,$(VIEWS_BASE_DIR),$(VIEWS_BASE_MODES)))
$(eval $(call view_rules,a1,$(VIEWS_A1_DIR),$(VIEWS_A1_MODES)))
$(eval $(call view_rules,eco,$(VIEWS_ECO_DIR),$(VIEWS_ECO_MODES)))

# Each view check must fail on a bad input: the mode's own SDC, which
# sources the shared file, and the slow model given as the fast one.
views-check-bad: views-base
	if CHECK_SDC=constraints/$(BLOCK).$(base_MAIN_MODE).sdc CHECK_DB=$(VIEWS_BASE_DIR)/final.odb \
	  $(OPENROAD) scripts/views_sdc_check.tcl > $(base_WORK)/logs/sdc_check_bad.log 2>&1; then \
	  echo "the SDC check passed a bad input"; exit 1; \
	fi
	grep -E "^FAIL" $(base_WORK)/logs/sdc_check_bad.log
	if tclsh scripts/views_clock_to_output.tcl $(base_VIEWS)/$(BLOCK).slow.lib $(base_VIEWS)/$(BLOCK).typ.lib \
	  $(base_VIEWS)/$(BLOCK).slow.lib > $(base_WORK)/logs/clock_to_output_bad.log 2>&1; then \
	  echo "the clock-to-output check passed a bad input"; exit 1; \
	fi
	grep -E "^FAIL" $(base_WORK)/logs/clock_to_output_bad.log
