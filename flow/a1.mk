# Revision A1: a functional change in metal only, on the base revision's
# spare cells. The A1 RTL (design_a1.json) is synthesized alone as the
# reference for equivalence, and the patch of flow/izola_rms/a1_patch.txt is
# made on a copy of the base's routed database in a folder of its own.
A1_DIR := build/$(BLOCK)_a1
A1_DESIGN_JSON := design_a1.json
A1_SIGNOFF_OUT ?= build/signoff/$(BLOCK)_a1
A1_CHECKS ?= check-clock-frozen-a1 check-clock-a1 check-scan-a1 check-reset-a1 check-floorplan-a1 check-lef-a1
A1_COMMON = $(FLOW_COMMON) $(BLOCK_DIR)/a1_patch.txt $(BLOCK_DIR)/route.tcl $(FLOW_DIR)/lib/rule_nets.tcl \
  $(FLOW_DIR)/lib/clock_report.tcl $(FLOW_DIR)/lib/revision.tcl $(FLOW_DIR)/lib/metal_patch.tcl $(CONSTRAINTS)
A1_INPUTS = $(A1_DIR)/base.odb $(A1_DIR)/base.slow.spef $(A1_DIR)/base.fast.spef $(FLOW_DIR)/stages/a1.tcl $(A1_COMMON)
A1_RTL_FILES = $(shell jq -r '.files[]' $(A1_DESIGN_JSON))

.PHONY: a1 signoff-a1 $(A1_CHECKS)

a1: $(A1_DIR)/final.gds $(A1_DIR)/reports/headline.rpt $(A1_DIR)/reports/masks.txt doc/spares.rst

# reference netlist
$(A1_DIR)/stamps/synth.in: FORCE
	@mkdir -p $(A1_DIR)/stamps $(A1_DIR)/logs
	@sha256sum $(A1_DESIGN_JSON) $(A1_RTL_FILES) $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/stages/synth.tcl $(FLOW_DIR)/lib/abc.script > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_DIR)/synth.v: $(A1_DIR)/stamps/synth.in
	BUILD_DIR=$(A1_DIR) RTL_FILES="$(A1_RTL_FILES)" RTL_DEFINES="$(shell jq -r '(.defines // [])[]' $(A1_DESIGN_JSON))" \
	  yosys -c $(FLOW_DIR)/stages/synth.tcl > $(A1_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(A1_DIR)/logs/1_synth.log; false)
	@grep -E "Number of cells|cells$$|Chip area" $(A1_DIR)/synth_stat.txt

# patch
$(A1_DIR)/base.odb: $(BUILD_DIR)/final.odb
	@mkdir -p $(A1_DIR)/stamps $(A1_DIR)/logs
	cp $< $@

$(A1_DIR)/base.%.spef: $(BUILD_DIR)/final.odb
	@mkdir -p $(A1_DIR)/stamps $(A1_DIR)/logs
	cp $(BUILD_DIR)/final.$*.spef $@

# Two sessions: the patch and a first route, and a second route that mends
# what crosses the held nets (flow/stages/a1_mend.tcl).
$(A1_DIR)/stamps/a1_route.in: $(A1_DIR)/base.odb $(A1_DIR)/base.slow.spef $(A1_DIR)/base.fast.spef FORCE
	@mkdir -p $(A1_DIR)/stamps $(A1_DIR)/logs
	@sha256sum $(A1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_DIR)/a1_route.odb: $(A1_DIR)/stamps/a1_route.in
	BUILD_DIR=$(A1_DIR) $(OPENROAD) $(FLOW_DIR)/stages/a1.tcl 2>&1 | tee $(A1_DIR)/logs/a1.log | { grep -E "^\[(ERROR|CRITICAL)|^Error|^a1:|DRT-0199|Found .* net violations" || true; }

$(A1_DIR)/stamps/final.in: $(A1_DIR)/a1_route.odb FORCE
	@sha256sum $(A1_DIR)/a1_route.odb $(A1_DIR)/base.odb $(FLOW_DIR)/stages/a1_mend.tcl $(A1_COMMON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_DIR)/final.odb: $(A1_DIR)/stamps/final.in
	BUILD_DIR=$(A1_DIR) $(OPENROAD) $(FLOW_DIR)/stages/a1_mend.tcl 2>&1 | tee $(A1_DIR)/logs/a1_mend.log | { grep -E "^\[(ERROR|CRITICAL)|^Error|^a1:|^(PASS|FAIL) a1_clock|: worst setup|DRT-0199|Found .* net violations" || true; }

$(A1_DIR)/final.gds: $(A1_DIR)/final.odb $(FLOW_DIR)/stages/stream.py
	$(call stream,$(A1_DIR)/final.def,$@,$(A1_DIR)/logs/stream.log)

# the masks that A1 changes, layer by layer against the base's GDS
$(A1_DIR)/reports/masks.txt: $(BUILD_DIR)/final.gds $(A1_DIR)/final.gds scripts/mask_compare.py
	klayout -b -r scripts/mask_compare.py -rd base=$(BUILD_DIR)/final.gds -rd revision=$(A1_DIR)/final.gds \
	  -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@.new > $(A1_DIR)/logs/masks.log 2>&1 || { tail -3 $(A1_DIR)/logs/masks.log; false; }
	mv $@.new $@
	@grep "^MASKS" $@

signoff-a1: a1 $(A1_DIR)/synth.v
	status=0; \
	signoff run signoff/$(BLOCK)_a1.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(A1_SIGNOFF_OUT) || status=1; \
	for check in $(A1_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# own checks
check-clock-frozen-a1: $(A1_DIR)/final.odb
	grep -E "^(PASS|FAIL)" $(A1_DIR)/reports/a1.clock_check.txt
	grep -q "^PASS" $(A1_DIR)/reports/a1.clock_check.txt

check-clock-a1: $(A1_DIR)/final.odb
	CLOCK_DB=$(A1_DIR)/final.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(A1_DIR)/logs/check_clock.log | { grep -E "^(PASS|FAIL)" || true; }

check-scan-a1: $(A1_DIR)/final.gds
	scripts/scan_shift $(BUILD_DIR)/scan_chains.txt $(A1_DIR)/final.v

check-reset-a1: $(A1_DIR)/final.gds
	scripts/reset_xcheck $(A1_DIR)/final.v

check-floorplan-a1: $(A1_DIR)/final.odb
	CHECK_DB=$(A1_DIR)/final.odb CHECK_USED_SPARES=$(BLOCK_DIR)/a1_patch.txt $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(A1_DIR)/logs/check_floorplan.log | { grep -E "^(FAIL|FLOORPLAN)" || true; }

# The top places A1 on the base's abstract: the two LEF views must be equal.
check-lef-a1: views-base views-a1
	cmp $(VIEWS_BASE_DIR)/views/$(BLOCK).lef $(A1_DIR)/views/$(BLOCK).lef && echo "PASS lef_a1: the LEF abstract of A1 equals the base's"
