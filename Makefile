BLOCK ?= izola_rms
DESIGN_JSON ?= design.json
NUM_THREADS ?= 8

BUILD_DIR := build/$(BLOCK)
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
BLOCK_DIR := flow/$(BLOCK)
FLOW_DIR := flow
FLOW_SDC := constraints/$(BLOCK).func.sdc

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
# macros that the design file sets: design.json sets IZOLA_REV_BASE, which
# selects the function released in the base revision's layers
RTL_DEFINES = $(shell jq -r '(.defines // [])[]' $(DESIGN_JSON))

export BLOCK_DIR BUILD_DIR FLOW_DIR FLOW_SDC NUM_THREADS RTL_FILES RTL_DEFINES

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -exit
FLOW_COMMON := $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/lib/flow.tcl $(FLOW_DIR)/lib/rc.tcl $(FLOW_DIR)/lib/reroute.tcl
CONSTRAINTS := $(foreach mode,common func shift,constraints/$(BLOCK).$(mode).sdc) /opt/signoff/sdc.tcl

.PHONY: synth floorplan place scan cts route gds final signoff signoff-base check-base-digest check-base-digest-bad check-floorplan-final check-clock-final check-scan-final check-reset-final ci-flow check-floorplan check-floorplan-bad FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/4_pdn.odb
place: $(BUILD_DIR)/7_detail_place.odb
scan: $(BUILD_DIR)/8_stitch.odb
cts: $(BUILD_DIR)/9_cts.odb
route: $(BUILD_DIR)/11_route.odb
gds: $(BUILD_DIR)/final.gds
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/headline.rpt doc/layout.png doc/congestion.png

# Stages rerun when the content of their inputs changes, not their dates.
# A stamp holds the inputs' hashes and is rewritten only when they differ.
define hash_inputs
	@mkdir -p $(STAMP_DIR) $(LOG_DIR)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.in: FORCE
	$(call hash_inputs,$(DESIGN_JSON) $(RTL_FILES) $(BLOCK_DIR)/setup.tcl $(FLOW_DIR)/stages/synth.tcl $(FLOW_DIR)/lib/abc.script)

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.in
	yosys -c $(FLOW_DIR)/stages/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || (tail -20 $(LOG_DIR)/1_synth.log; false)
	@grep -E "Number of cells|cells$$|Chip area" $(BUILD_DIR)/synth_stat.txt

# openroad stages: database written, stage script, database read, extra inputs
define openroad_stage
$(STAMP_DIR)/$(1).in: $(3) $(4) FORCE
	$$(call hash_inputs,$(3) $(FLOW_COMMON) $(FLOW_DIR)/stages/$(2).tcl $(4))

$(BUILD_DIR)/$(1).odb: $(STAMP_DIR)/$(1).in
	$(OPENROAD) $(FLOW_DIR)/stages/$(2).tcl 2>&1 | tee $(LOG_DIR)/$(1).log | { grep -E "^\[(ERROR|CRITICAL)|^Error|^(scan|chains|clock|floorplan|route|outputs|keep_with_loads|antenna|post_route|trunk_space):|: worst setup|: both clocks|GRT-0096|Total wire length|DRT-0199|Found .* net violations" || true; }
endef

$(eval $(call openroad_stage,2_scan,scan,$(BUILD_DIR)/synth.v,))
$(eval $(call openroad_stage,3_floorplan,floorplan,$(BUILD_DIR)/2_scan.odb,$(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.tcl))
$(eval $(call openroad_stage,4_pdn,pdn,$(BUILD_DIR)/3_floorplan.odb,$(BLOCK_DIR)/pdn.tcl))
$(eval $(call openroad_stage,5_global_place,global_place,$(BUILD_DIR)/4_pdn.odb,$(BLOCK_DIR)/capture.tcl $(BLOCK_DIR)/outputs.tcl $(BLOCK_DIR)/spares.tcl $(CONSTRAINTS)))
$(eval $(call openroad_stage,6_resize,resize,$(BUILD_DIR)/5_global_place.odb,$(CONSTRAINTS)))
$(eval $(call openroad_stage,7_detail_place,detail_place,$(BUILD_DIR)/6_resize.odb,$(CONSTRAINTS)))
$(eval $(call openroad_stage,8_stitch,stitch,$(BUILD_DIR)/7_detail_place.odb,$(BLOCK_DIR)/chains.tcl $(CONSTRAINTS)))
$(eval $(call openroad_stage,9_cts,cts,$(BUILD_DIR)/8_stitch.odb,$(BLOCK_DIR)/clock.tcl $(FLOW_DIR)/lib/clock_report.tcl $(CONSTRAINTS)))
$(eval $(call openroad_stage,10_global_route,global_route,$(BUILD_DIR)/9_cts.odb,$(BLOCK_DIR)/route.tcl $(FLOW_DIR)/lib/clock_report.tcl $(CONSTRAINTS)))
$(eval $(call openroad_stage,11_route,detail_route,$(BUILD_DIR)/10_global_route.odb,$(BLOCK_DIR)/route.tcl))
$(eval $(call openroad_stage,12_post_route,post_route,$(BUILD_DIR)/11_route.odb,$(BLOCK_DIR)/route.tcl $(FLOW_DIR)/lib/rule_nets.tcl $(BUILD_DIR)/11_route.antenna.txt $(CONSTRAINTS)))
$(eval $(call openroad_stage,13_trunk_space,trunk_space,$(BUILD_DIR)/12_post_route.odb,$(BLOCK_DIR)/route.tcl $(FLOW_DIR)/lib/rule_nets.tcl $(CONSTRAINTS)))
$(eval $(call openroad_stage,final,final,$(BUILD_DIR)/13_trunk_space.odb,$(FLOW_DIR)/lib/clock_report.tcl $(CONSTRAINTS)))

-include flow/a1.mk flow/eco.mk flow/views.mk

# Headline timing of a revision's final database in sign-off's modes, one
# session a constraint set, beside the flow's own set with scan_en free
# (flow), which only the base's stages repair against.
define headline_rules
$(1)/reports/headline.rpt: $(1)/final.odb $(FLOW_DIR)/stages/headline.tcl $(FLOW_COMMON) $(CONSTRAINTS) constraints/$(BLOCK).func_eco.sdc
	@mkdir -p $(1)/reports
	{ echo "# headline timing of $(1)/final.odb on its final extraction, by flow/stages/headline.tcl"; \
	  for mode in $(2); do BUILD_DIR=$(1) HEADLINE_MODE=$$$$mode $(OPENROAD) $(FLOW_DIR)/stages/headline.tcl 2>&1 | grep "^headline:"; done; } > $$@.new
	@test $$$$(grep -c "^headline:" $$@.new) -eq $$$$((2 * $(words $(2)))) || { echo "headline: a constraint set gave no figures"; false; }
	mv $$@.new $$@
	@cat $$@
endef
$(eval $(call headline_rules,$(BUILD_DIR),func shift flow))
$(eval $(call headline_rules,$(A1_DIR),func shift))
$(eval $(call headline_rules,$(ECO_DIR),func_eco shift))

# GDS and picture
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = $(shell jq -r '.macros[]' $(DESIGN_JSON))
STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef)
STREAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_DIR)/gds/%.gds)

# stream: DEF, GDS, log
define stream
	klayout -zz -r $(FLOW_DIR)/stages/stream.py -rd def_file=$(1) -rd out=$(2) -rd top=$(BLOCK) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" 2>&1 | tee $(3) | grep -E "^stream:|ERROR|rror"
endef

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb $(FLOW_DIR)/stages/stream.py
	$(call stream,$(BUILD_DIR)/final.def,$@,$(LOG_DIR)/stream.log)

# strict antenna reading of the routed database, for the diode stage
# (flow/stages/post_route.tcl). The reading may find gates over the limit,
# which is what the stage mends, so its verdict does not stop make; a list
# without its closing line does.
STRICT_ANTENNA = scripts/strict_antenna scripts/strict_antenna_report.py scripts/strict_antenna_pins.tcl scripts/strict_antenna_probe.py
$(BUILD_DIR)/11_route.gds: $(BUILD_DIR)/11_route.odb $(FLOW_DIR)/stages/stream.py
	$(call stream,$(BUILD_DIR)/11_route.def,$@,$(LOG_DIR)/11_stream.log)

$(BUILD_DIR)/11_route.antenna.txt: $(BUILD_DIR)/11_route.gds $(STRICT_ANTENNA)
	KLAYOUT_THREADS=$(NUM_THREADS) STRICT_ANTENNA_LIST=$@.new scripts/strict_antenna $< $(BUILD_DIR)/strict_antenna $(BUILD_DIR)/11_route.odb \
	  > $(LOG_DIR)/11_strict_antenna.log 2>&1 || true
	@tail -4 $(LOG_DIR)/11_strict_antenna.log
	@grep -q "^# end, [0-9]* gates$$" $@.new || { echo "strict antenna list not written, log in $(LOG_DIR)/11_strict_antenna.log"; false; }
	mv $@.new $@

doc/layout.png: $(BUILD_DIR)/final.gds $(FLOW_DIR)/stages/picture.py
	klayout -zz -r $(FLOW_DIR)/stages/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@ -rd width=1200

doc/layout_eco.png: $(ECO_DIR)/final.gds $(FLOW_DIR)/stages/picture.py
	klayout -zz -r $(FLOW_DIR)/stages/picture.py -rd gds=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$@ -rd width=1200

# spare cells of revision A1, with their places; those that its patch uses
# are marked
doc/spares.rst: $(A1_DIR)/final.odb scripts/spares.tcl
	SPARE_DB=$(A1_DIR)/final.odb SPARE_TABLE=$@ $(OPENROAD) scripts/spares.tcl > $(A1_DIR)/logs/spares.log 2>&1 || (tail -5 $(A1_DIR)/logs/spares.log; false)

# congestion map of the global routes
doc/congestion.png: $(BUILD_DIR)/10_global_route.odb $(FLOW_DIR)/stages/congestion.tcl $(FLOW_DIR)/stages/congestion.py
	CONGESTION_DATA=$(BUILD_DIR)/congestion.txt $(OPENROAD) $(FLOW_DIR)/stages/congestion.tcl > $(LOG_DIR)/congestion.log 2>&1
	python3 $(FLOW_DIR)/stages/congestion.py $(BUILD_DIR)/congestion.txt $@

# Sign-off rebuilds whatever is out of date, down to every revision's GDS
# and views, then runs the command on the base, A1 and the ECO revision side
# by side and the project's own checks. A check is a make target in
# PROJECT_CHECKS, A1_CHECKS or ECO_CHECKS, and every one of them runs even
# after a failure.
# SIGNOFF_FLAGS passes --record or --release through.
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
PROJECT_CHECKS ?= check-floorplan-final check-clock-final check-scan-final check-reset-final check-base-digest

signoff: final a1 $(A1_DIR)/synth.v eco views doc/layout_eco.png
	status=0; \
	signoff run signoff/$(BLOCK).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(LOG_DIR)/signoff.log 2>&1 & base=$$!; \
	signoff run signoff/$(BLOCK)_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(A1_SIGNOFF_OUT) > $(A1_DIR)/logs/signoff.log 2>&1 & a1=$$!; \
	signoff run signoff/$(BLOCK)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(ECO_DIR)/logs/signoff.log 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$a1 || status=1; wait $$eco || status=1; \
	cat $(LOG_DIR)/signoff.log $(A1_DIR)/logs/signoff.log $(ECO_DIR)/logs/signoff.log; \
	for check in $(PROJECT_CHECKS) $(A1_CHECKS) $(ECO_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

signoff-base: final
	status=0; \
	signoff run signoff/$(BLOCK).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(PROJECT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

check-floorplan-final: $(BUILD_DIR)/final.odb
	CHECK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan_final.log | { grep -E "^(FAIL|FLOORPLAN)" || true; }

check-clock-final: $(BUILD_DIR)/final.odb
	CLOCK_DB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOG_DIR)/check_clock_final.log | { grep -E "^(PASS|FAIL)" || true; }

check-scan-final: $(BUILD_DIR)/final.gds
	scripts/scan_shift $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/final.v

check-reset-final: $(BUILD_DIR)/final.gds
	scripts/reset_xcheck $(BUILD_DIR)/final.v

# The base revision's base layers against release 1.3's build: the same
# synthesized netlist, final netlist and instances (cell, place, orientation).
BASE_DIGEST := runs/base_digest_8843191.txt
check-base-digest: $(BUILD_DIR)/final.odb
	DIGEST_BUILD=$(BUILD_DIR) DIGEST_OUT=$(BUILD_DIR)/base_digest.txt $(OPENROAD) scripts/base_digest.tcl > $(LOG_DIR)/base_digest.log 2>&1 || { tail -5 $(LOG_DIR)/base_digest.log; false; }
	scripts/base_digest_compare $(BASE_DIGEST) $(BUILD_DIR)/base_digest.txt

# The comparison must fail on each committed bad digest.
check-base-digest-bad:
	for case in tests/cases/base_digest_bad/*.txt; do \
	  echo "$$case"; \
	  if scripts/base_digest_compare $(BASE_DIGEST) $$case; then echo "the comparison passed a bad case"; exit 1; fi; \
	done

check-floorplan: $(BUILD_DIR)/7_detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log | { grep -E "^(PASS|FAIL)|FLOORPLAN" || true; }

ci-flow: $(BUILD_DIR)/7_detail_place.odb
	for mode in shift func; do \
	  CI_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/stages/ci_checks.tcl 2>&1 | tee $(LOG_DIR)/ci_checks_$$mode.log | { grep -E "^ci:|: worst setup|^\[ERROR|^Error" || true; } || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan

# The check must fail on each committed bad case.
check-floorplan-bad: $(BUILD_DIR)/7_detail_place.odb
	for edit in tests/cases/floorplan_bad/*.tcl; do \
	  echo "$$edit"; \
	  if CHECK_EDIT=$$edit $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	    echo "the check passed a bad case"; exit 1; \
	  fi; \
	  grep -E "^FAIL|^FLOORPLAN" $(LOG_DIR)/check_floorplan_bad.log || exit 1; \
	done

# Continuous integration: each step runs even when an earlier one failed,
# and the last line counts them.
CI_STEPS := ci-function ci-model ci-flow check-floorplan-bad ci-early check-mutant-walk check-base-digest-bad

.PHONY: ci $(CI_STEPS)

# The walk must pass on the RTL and fail on each committed bad case.
check-mutant-walk:
	scripts/mutant_walk
	@mkdir -p build/checks
	for case in tests/cases/mutant_walk_bad/*.py; do \
	  echo "$$case"; \
	  if scripts/mutant_walk $$case > build/checks/mutant_walk_bad.log 2>&1; then \
	    echo "the walk passed a bad case"; exit 1; \
	  fi; \
	  grep -E "^FAIL" build/checks/mutant_walk_bad.log; \
	done

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then pass=$$((pass+1)); echo "ci: $$step passed"; \
	  else fail=$$((fail+1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# The RTL describes revision A1, whose function runs take coverage and
# mutants; the base's function (IZOLA_REV_BASE) runs its bench beside it.
ci-function:
	@mkdir -p build/ci
	status=0; \
	signoff run signoff/$(BLOCK).toml --only lock,design,bench --out build/ci/function_base -j 4 > build/ci/function_base.log 2>&1 & base=$$!; \
	signoff run signoff/$(BLOCK)_a1.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j $(NUM_THREADS) || status=1; \
	wait $$base || status=1; \
	cat build/ci/function_base.log; \
	exit $$status

ci-model:
	python3 model/check_model.py

ci-early: $(BUILD_DIR)/7_detail_place.odb
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/7_detail_place.odb --out build/ci/early -j $(NUM_THREADS)
