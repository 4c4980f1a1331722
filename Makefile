NUM_THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/sam_pkg.sv $(filter-out $(RTL_DIR)/sam_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

PARTITION = sam_partition
TOP = tropea_sam

PARTITION_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
	RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

export FLOW_DIR = flow
export NUM_THREADS
export BUILD_DIR = $(BUILD)
export TMPDIR = /tmp

P = $(BUILD)/$(PARTITION)
T = $(BUILD)/$(TOP)

# LEVEL SETTINGS
P_ENV = LEVEL=$(PARTITION) LEVEL_DIR=$(P) MACROS="$(PARTITION_MACROS)" BLACK_BOXES=""
T_ENV = LEVEL=$(TOP) LEVEL_DIR=$(T) MACROS="$(TOP_MACROS)" BLACK_BOXES="$(PARTITION)"
export RTL_FILES

COMMON = flow/common.tcl flow/checks.tcl

.PHONY: synth floorplan pdn place partition-gpl partition-place top-gpl top-place partition-abstract \
	ci clean-partition clean-top
synth: $(P)/synth.v $(T)/synth.v
floorplan: $(P)/floorplan.odb $(T)/floorplan.odb
pdn: $(P)/pdn.odb $(T)/pdn.odb
place: $(P)/place.odb $(T)/place.odb
partition-gpl: $(P)/global_place.odb
partition-place: $(P)/place.odb
partition-abstract: $(P)/$(PARTITION).lef
top-gpl: $(T)/global_place.odb
top-place: $(T)/place.odb

# SYNTHESIS
export ABC_PERIOD_PS = 7299

$(P)/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script
	mkdir -p $(@D)
	$(P_ENV) $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(T)/synth.v: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script
	mkdir -p $(@D)
	$(T_ENV) $(YOSYS) -c flow/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# PARTITION
$(P)/floorplan.odb: $(P)/synth.v flow/partition/floorplan.tcl flow/sdc/$(PARTITION).sdc $(COMMON)
	$(P_ENV) $(OPENROAD) -exit -no_init flow/partition/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	$(P_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=floorplan > /dev/null 2>&1

$(P)/pdn.odb: $(P)/floorplan.odb flow/partition/pdn.tcl $(COMMON)
	$(P_ENV) $(OPENROAD) -exit -no_init flow/partition/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)
	$(P_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=pdn > /dev/null 2>&1

# Global placement with the scan chains is the last stage that CI runs.
$(P)/global_place.odb: $(P)/pdn.odb flow/global_place.tcl flow/partition/scan.tcl $(COMMON)
	$(P_ENV) $(OPENROAD) -exit -no_init flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; exit 1)

$(P)/place.odb: $(P)/global_place.odb flow/place.tcl scripts/placement_report.py $(COMMON)
	$(P_ENV) $(OPENROAD) -exit -no_init flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	$(P_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=place > /dev/null 2>&1
	$(P_ENV) $(OPENROAD) -exit -no_init -python scripts/placement_report.py $@ > $(@D)/place_measure.rpt 2>&1 || (cat $(@D)/place_measure.rpt; exit 1)

# Trial abstract from the placed partition; the final views come from the routed one.
# Each corner's timing view is written in a session of its own.
$(P)/$(PARTITION).lef: $(P)/place.odb flow/abstract.tcl flow/sdc/$(PARTITION).sdc $(COMMON)
	for corner in fast typ slow; do \
	  CORNER=$$corner $(P_ENV) $(OPENROAD) -exit -no_init flow/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

# TOP
$(T)/floorplan.odb: $(T)/synth.v $(P)/$(PARTITION).lef flow/top/floorplan.tcl flow/sdc/$(TOP).sdc $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=floorplan > /dev/null 2>&1

$(T)/pdn.odb: $(T)/floorplan.odb flow/top/pdn.tcl $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/top/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=pdn > /dev/null 2>&1

$(T)/global_place.odb: $(T)/pdn.odb flow/global_place.tcl flow/top/scan.tcl $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; exit 1)

$(T)/place.odb: $(T)/global_place.odb flow/place.tcl scripts/placement_report.py $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=place > /dev/null 2>&1
	$(T_ENV) $(OPENROAD) -exit -no_init -python scripts/placement_report.py $@ > $(@D)/place_measure.rpt 2>&1 || (cat $(@D)/place_measure.rpt; exit 1)

clean-partition:
	rm -rf $(P)

clean-top:
	rm -rf $(T)

# CI
# Each step prints one line; the target fails if any step failed. The top is placed too, since the
# whole flow to its global placement takes a few minutes.
CI_LOGS = $(BUILD)/ci
CI_STEPS = \
	"signoff-bench signoff run signoff/$(TOP).toml --only lock,design,bench" \
	"partition-gpl $(MAKE) partition-gpl" \
	"partition-early signoff run signoff/$(PARTITION).toml --early $(P)/global_place.odb" \
	"partition-floorplan $(OPENROAD) -exit -no_init -python scripts/floorplan_check.py $(P) global_place" \
	"top-gpl $(MAKE) top-gpl" \
	"top-early signoff run signoff/$(TOP).toml --early $(T)/global_place.odb -D partition=$(P)" \
	"top-floorplan $(OPENROAD) -exit -no_init -python scripts/floorplan_check.py $(T) global_place" \
	"model python3 tests/test_model.py"

ci:
	@mkdir -p $(CI_LOGS); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%% *}; command=$${step#* }; start=$$(date +%s); \
	  if $$command > $(CI_LOGS)/$$name.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$name ($$(( $$(date +%s) - start )) s, $(CI_LOGS)/$$name.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
