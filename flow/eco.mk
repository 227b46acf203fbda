# ECO revision: the output bus on the east edge
# It is made from a copy of revision A1's routed database (flow/a1.mk) in a
# folder of its own, so A1 and the base stay as they were signed off.
ECO_DIR := build/$(BLOCK)_eco
ECO_SIGNOFF_OUT ?= build/signoff/$(BLOCK)_eco
ECO_CHECKS ?= check-clock-frozen-eco check-clock-eco check-scan-eco check-reset-eco
ECO_INPUTS = $(ECO_DIR)/base.odb $(ECO_DIR)/base.slow.spef $(ECO_DIR)/base.fast.spef $(FLOW_COMMON) $(FLOW_DIR)/stages/eco.tcl $(FLOW_DIR)/stages/eco_edit.tcl \
  $(BLOCK_DIR)/route.tcl $(FLOW_DIR)/lib/clock_report.tcl $(FLOW_DIR)/lib/revision.tcl $(FLOW_DIR)/lib/metal_patch.tcl $(FLOW_DIR)/lib/clock_wires.tcl $(CONSTRAINTS) constraints/$(BLOCK).func_eco.sdc

.PHONY: eco signoff-eco $(ECO_CHECKS)

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/reports/headline.rpt

$(ECO_DIR)/base.odb: $(A1_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs
	cp $< $@

# A1's extraction at each corner, written by its stage with the database
$(ECO_DIR)/base.%.spef: $(A1_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs
	cp $(A1_DIR)/final.$*.spef $@

$(ECO_DIR)/stamps/final.in: $(ECO_DIR)/base.odb $(ECO_DIR)/base.slow.spef $(ECO_DIR)/base.fast.spef FORCE
	@mkdir -p $(ECO_DIR)/stamps $(ECO_DIR)/logs
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/final.in
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) $(FLOW_DIR)/stages/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log | { grep -E "^\[(ERROR|CRITICAL)|^Error|^eco:|^(PASS|FAIL) eco_clock|: worst setup|: both clocks|DRT-0199|Found .* net violations" || true; }

# the same stream step as the base revision's
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(FLOW_DIR)/stages/stream.py
	$(call stream,$(ECO_DIR)/final.def,$@,$(ECO_DIR)/logs/stream.log)

# Sign-off of the ECO revision and its own checks. The floorplan check is
# the base revision's and is not run here, because the output pins have
# left the south edge.
signoff-eco: eco
	status=0; \
	signoff run signoff/$(BLOCK)_eco.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	for check in $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# the ECO stage's comparison of the clock with the base's
check-clock-frozen-eco: $(ECO_DIR)/final.odb
	grep -E "^(PASS|FAIL)" $(ECO_DIR)/reports/eco.clock_check.txt
	grep -q "^PASS" $(ECO_DIR)/reports/eco.clock_check.txt

check-clock-eco: $(ECO_DIR)/final.odb
	CLOCK_DB=$(ECO_DIR)/final.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(ECO_DIR)/logs/check_clock.log | { grep -E "^(PASS|FAIL)" || true; }

check-scan-eco: $(ECO_DIR)/final.gds
	scripts/scan_shift $(BUILD_DIR)/scan_chains.txt $(ECO_DIR)/final.v

check-reset-eco: $(ECO_DIR)/final.gds
	scripts/reset_xcheck $(ECO_DIR)/final.v
