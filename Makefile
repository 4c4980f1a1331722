NUM_THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/sam_pkg.sv $(filter-out $(RTL_DIR)/sam_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
TB_FILES = $(sort $(wildcard tb/*.sv))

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
# The top reads the partition's views from the routed partition, or from the placed one (trial) in CI.
PARTITION_VIEWS ?= $(P)
P_ENV = LEVEL=$(PARTITION) LEVEL_DIR=$(P) MACROS="$(PARTITION_MACROS)" BLACK_BOXES=""
T_ENV = LEVEL=$(TOP) LEVEL_DIR=$(T) MACROS="$(TOP_MACROS)" BLACK_BOXES="$(PARTITION)" VIEWS_DIR=$(PARTITION_VIEWS)
export RTL_FILES

# The derivative of 128 templates (DERIVATIVE=128) is built by this Makefile in a folder of its own,
# with its own port budgets, a top region sized by the rule instead of the frozen Release 1.3 one, a
# data slew limit in the partition and a larger hold margin in the top's ECO stage.
PORT_BUDGETS ?=
ifeq ($(DERIVATIVE),128)
PORT_BUDGETS = flow/sdc/sam_partition_128_budgets.tcl
export TOP_REGION = sized
export PARTITION_DATA_SLEW = 1.0
export TOP_HOLD_MARGIN = 0.12
endif
ifneq ($(PORT_BUDGETS),)
export PORT_BUDGETS
endif

COMMON = flow/common.tcl flow/checks.tcl $(PORT_BUDGETS)

.PHONY: synth floorplan pdn place cts global_route detail_route eco patch fill final partition-gpl partition-place \
	partition-final partition-views partition-abstract top-gpl top-place top-final ci clean-partition clean-top
synth: $(P)/synth.v $(T)/synth.v
floorplan: $(P)/floorplan.odb $(T)/floorplan.odb
pdn: $(P)/pdn.odb $(T)/pdn.odb
place: $(P)/place.odb $(T)/place.odb
partition-gpl: $(P)/global_place.odb
partition-place: $(P)/place.odb
partition-abstract: $(P)/trial/$(PARTITION).lef
partition-final: $(P)/final.gds
partition-views: $(P)/$(PARTITION).lef
top-gpl: $(T)/global_place.odb
top-place: $(T)/place.odb
top-final: $(T)/final.gds
cts: $(P)/cts.odb $(T)/cts.odb
global_route: $(P)/global_route.odb $(T)/global_route.odb
detail_route: $(P)/detail_route.odb $(T)/detail_route.odb
eco: $(P)/eco.odb $(T)/eco.odb
patch: $(P)/patch.odb $(T)/patch.odb
fill: $(P)/fill.odb $(T)/fill.odb
final: $(P)/final.gds $(P)/$(PARTITION).lef $(T)/final.gds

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

$(P)/place.odb: $(P)/global_place.odb flow/place.tcl flow/spares.tcl flow/partition/ports.tcl flow/legalize.tcl scripts/placement_report.py $(COMMON)
	$(P_ENV) $(OPENROAD) -exit -no_init flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	$(P_ENV) STAGE=place $(OPENROAD) -exit -no_init flow/legalize.tcl > $(@D)/place_legalize.log 2>&1 || (tail -20 $(@D)/place_legalize.log; exit 1)
	$(P_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=place > /dev/null 2>&1
	$(P_ENV) $(OPENROAD) -exit -no_init -python scripts/placement_report.py $@ > $(@D)/place_measure.rpt 2>&1 || (cat $(@D)/place_measure.rpt; exit 1)

# Trial views from the placed partition, so that the top can be placed before the partition is routed.
# Each corner's timing view is written in a session of its own.
$(P)/trial/$(PARTITION).lef: $(P)/place.odb flow/abstract.tcl flow/sdc/$(PARTITION).sdc $(COMMON)
	mkdir -p $(@D)
	for corner in fast typ slow; do \
	  STAGE=place VIEW_DIR=$(@D) CORNER=$$corner $(P_ENV) $(OPENROAD) -exit -no_init flow/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

# ROUTING STAGES
# Both levels run the same stage scripts, with the slow and the fast corner loaded.
STAGE_ENV = CORNERS="slow fast"

define routing_stage
$(1)/$(2).odb: $(1)/$(3).odb flow/$(2).tcl $(COMMON) $(4)
	$$($(5)) $$(STAGE_ENV) $$(OPENROAD) -exit -no_init flow/$(2).tcl > $$(@D)/$(2).log 2>&1 || (tail -20 $$(@D)/$(2).log; exit 1)
	$$($(5)) $$(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$$(@D) -rd stage=$(2) > /dev/null 2>&1
endef

# The ECO stage runs in two rounds, each in a session of its own.
define eco_stage
$(1)/eco.odb: $(1)/detail_route.odb flow/eco.tcl flow/edge_diodes.tcl $(COMMON) $(2)
	$$($(3)) $$(STAGE_ENV) ECO_ROUND=1 $$(OPENROAD) -exit -no_init flow/eco.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; exit 1)
	$$($(3)) $$(STAGE_ENV) ECO_ROUND=2 $$(OPENROAD) -exit -no_init flow/eco.tcl > $$(@D)/eco_round2.log 2>&1 || (tail -20 $$(@D)/eco_round2.log; exit 1)
	$$($(3)) $$(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$$(@D) -rd stage=eco > /dev/null 2>&1
endef

# The patch stage takes what the ECO's full reroute left, on the routed wires: up to three rounds,
# each routing only the nets that it changed.
define patch_stage
$(1)/patch.odb: $(1)/eco.odb flow/patch.tcl flow/edge_diodes.tcl $(COMMON)
	$$($(2)) $$(STAGE_ENV) PATCH_ROUND=1 $$(OPENROAD) -exit -no_init flow/patch.tcl > $$(@D)/patch.log 2>&1 || (tail -20 $$(@D)/patch.log; exit 1)
	$$($(2)) $$(STAGE_ENV) PATCH_ROUND=2 $$(OPENROAD) -exit -no_init flow/patch.tcl > $$(@D)/patch_round2.log 2>&1 || (tail -20 $$(@D)/patch_round2.log; exit 1)
	$$($(2)) $$(STAGE_ENV) PATCH_ROUND=3 $$(OPENROAD) -exit -no_init flow/patch.tcl > $$(@D)/patch_round3.log 2>&1 || (tail -20 $$(@D)/patch_round3.log; exit 1)
	$$($(2)) $$(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$$(@D) -rd stage=patch > /dev/null 2>&1
endef

# The tree stage's last legalization runs in a session of its own. At the top, the stage ends with
# the clock arrivals of the legalized tree on the parasitic estimate, and fails where they miss.
define cts_stage
$(1)/cts.odb: $(1)/place.odb flow/cts.tcl flow/legalize.tcl $(COMMON) $(2)
	$$($(3)) $$(STAGE_ENV) $$(OPENROAD) -exit -no_init flow/cts.tcl > $$(@D)/cts.log 2>&1 || (tail -20 $$(@D)/cts.log; exit 1)
	$$($(3)) $$(STAGE_ENV) STAGE=cts $$(OPENROAD) -exit -no_init flow/legalize.tcl > $$(@D)/cts_legalize.log 2>&1 \
	  || (tail -20 $$(@D)/cts_legalize.log; exit 1)
	$$($(3)) $$(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$$(@D) -rd stage=cts > /dev/null 2>&1
	$(4)
endef

$(eval $(call cts_stage,$(P),flow/partition/clock.tcl,P_ENV))
$(eval $(call routing_stage,$(P),global_route,cts,flow/antenna.tcl,P_ENV))
$(eval $(call routing_stage,$(P),detail_route,global_route,,P_ENV))
$(eval $(call eco_stage,$(P),,P_ENV))
$(eval $(call patch_stage,$(P),P_ENV))
$(eval $(call routing_stage,$(P),fill,patch,,P_ENV))
$(eval $(call cts_stage,$(T),flow/top/clock.tcl flow/top/clock_parts.tcl scripts/clock_arrivals.tcl,T_ENV,$$(MAKE) clock-arrivals ARRIVAL_STAGE=cts))
$(eval $(call routing_stage,$(T),global_route,cts,flow/antenna.tcl flow/top/spine.tcl,T_ENV))
$(eval $(call routing_stage,$(T),detail_route,global_route,,T_ENV))
$(eval $(call eco_stage,$(T),flow/top/balance.tcl,T_ENV))
$(eval $(call patch_stage,$(T),T_ENV))
$(eval $(call routing_stage,$(T),fill,patch,,T_ENV))

# FINAL
# The database, DEF, netlist, constraints and parasitics, then the GDS streamed by KLayout with
# the cells' and macros' layouts merged in.
PARTITION_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(PARTITION_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
TOP_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(TOP_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
	$(PARTITION_VIEWS)/final.gds

$(P)/final.odb: $(P)/fill.odb flow/final.tcl flow/sdc/$(PARTITION).sdc $(COMMON)
	$(P_ENV) $(STAGE_ENV) $(OPENROAD) -exit -no_init flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)
	$(P_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=final > /dev/null 2>&1

$(P)/final.gds: $(P)/final.odb flow/stream.py
	$(P_ENV) $(KLAYOUT) -zz -r flow/stream.py -rd level_dir=$(@D) -rd gds_files="$(PARTITION_GDS)" > $(@D)/stream.log 2>&1 \
	  || (tail -20 $(@D)/stream.log; exit 1)

$(T)/final.odb: $(T)/fill.odb flow/final.tcl flow/sdc/$(TOP).sdc $(COMMON)
	$(T_ENV) $(STAGE_ENV) $(OPENROAD) -exit -no_init flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=final > /dev/null 2>&1

$(T)/final.gds: $(T)/final.odb flow/stream.py $(PARTITION_VIEWS)/final.gds
	$(T_ENV) $(KLAYOUT) -zz -r flow/stream.py -rd level_dir=$(@D) -rd gds_files="$(TOP_GDS)" > $(@D)/stream.log 2>&1 \
	  || (tail -20 $(@D)/stream.log; exit 1)

# Hand-off views of the routed partition: its abstract, and a timing view for each corner from
# that corner's parasitics, each in a session of its own.
$(P)/$(PARTITION).lef: $(P)/final.odb flow/abstract.tcl flow/sdc/$(PARTITION).sdc $(COMMON)
	for corner in fast typ slow; do \
	  STAGE=final VIEW_DIR=$(@D) CORNER=$$corner $(P_ENV) $(OPENROAD) -exit -no_init flow/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done

# TOP
$(T)/floorplan.odb: $(T)/synth.v $(PARTITION_VIEWS)/$(PARTITION).lef flow/top/floorplan.tcl flow/top/channels.tcl flow/sdc/$(TOP).sdc $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=floorplan > /dev/null 2>&1

$(T)/pdn.odb: $(T)/floorplan.odb flow/top/pdn.tcl $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/top/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(@D) -rd stage=pdn > /dev/null 2>&1

$(T)/global_place.odb: $(T)/pdn.odb flow/global_place.tcl flow/top/scan.tcl $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/global_place.tcl > $(@D)/global_place.log 2>&1 || (tail -20 $(@D)/global_place.log; exit 1)

$(T)/place.odb: $(T)/global_place.odb flow/place.tcl flow/spares.tcl flow/partition/ports.tcl flow/legalize.tcl scripts/placement_report.py $(COMMON)
	$(T_ENV) $(OPENROAD) -exit -no_init flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	$(T_ENV) STAGE=place $(OPENROAD) -exit -no_init flow/legalize.tcl > $(@D)/place_legalize.log 2>&1 || (tail -20 $(@D)/place_legalize.log; exit 1)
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
	"signoff-bench signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_LOGS)/signoff -j $(NUM_THREADS)" \
	"latency scripts/latency_runs.sh $(CI_LOGS)/signoff/bench $(CI_LOGS)/latency" \
	"partition-bench signoff run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants --out $(CI_LOGS)/partition-signoff -j $(NUM_THREADS)" \
	"partition-gpl $(MAKE) partition-gpl" \
	"partition-early signoff run signoff/$(PARTITION).toml --early $(P)/global_place.odb -D build=$(BUILD)" \
	"partition-floorplan $(OPENROAD) -exit -no_init -python scripts/floorplan_check.py $(P) global_place" \
	"top-gpl $(MAKE) top-gpl PARTITION_VIEWS=$(P)/trial" \
	"top-early signoff run signoff/$(TOP).toml --early $(T)/global_place.odb -D build=$(BUILD) -D partition=$(P)/trial" \
	"top-floorplan $(OPENROAD) -exit -no_init -python scripts/floorplan_check.py $(T) global_place" \
	"model python3 tests/test_model.py" \
	"restructure $(MAKE) restructure-check" \
	"idle-reset $(MAKE) idle-reset" \
	"bench-128 $(MAKE) bench-128" \
	"antenna-probe $(MAKE) antenna-probe"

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

# NORMALIZATION
# Every sample, reciprocal and shift within the pixel input's invariants, through the Release 1.3 and
# the Release 1.4 form of the broadcast's normalization.
.PHONY: normalize-check
normalize-check:
	mkdir -p $(BUILD)/normalize
	gcc -O2 -o $(BUILD)/normalize/normalize_check tests/normalize/normalize_check.c
	$(BUILD)/normalize/normalize_check

# RESTRUCTURED UNITS
# The vote argmax and the broadcast against their build r23 form, register by register.
.PHONY: restructure-check
restructure-check:
	RTL_DIR=$(RTL_DIR) $(YOSYS) -q -c tests/restructure/restructure.tcl

# IDLE AFTER A CORE RESET
# Core resets taken with CTRL.enable = 1 on the RTL, at the specification's pclk and at two faster
# ones that bring the crossing's race into view, three seeds each: the core's idle flop and irq must
# stay 0 (interface specification, APB registers). Fails on a FAIL line or a run without a PASS line.
IDLE_WORK = $(BUILD)/idle
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
IDLE_MODELS = tests/idle/sg13g2_ties.v tests/scan/sg13g2_slgcp_1.v \
	$(foreach macro,$(sort $(PARTITION_MACROS) $(TOP_MACROS)),$(SRAM_MODELS)/$(macro).v) \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
.PHONY: idle-reset
idle-reset:
	rm -rf $(IDLE_WORK)
	mkdir -p $(IDLE_WORK)
	verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module idle_reset_tb \
	  -Mdir $(IDLE_WORK)/obj $(RTL_FILES) $(IDLE_MODELS) tests/idle/idle_reset_tb.sv > $(IDLE_WORK)/build.log 2>&1 \
	  || { tail -20 $(IDLE_WORK)/build.log; exit 1; }
	@failed=0; for pclk in 20 15 10; do for seed in 1 2 3; do \
	  log=$(IDLE_WORK)/pclk$${pclk}_seed$$seed.log; \
	  $(IDLE_WORK)/obj/Vidle_reset_tb +pclk_ns=$$pclk +resets=40 +seed=$$seed > $$log 2>&1 || failed=1; \
	  grep -q '^IDLE FAIL' $$log && failed=1; \
	  grep -q '^IDLE PASS' $$log || failed=1; \
	  grep -E '^IDLE (PASS|FAIL)' $$log | tail -1 || echo "IDLE FAIL: no verdict in $$log"; \
	done; done; test $$failed -eq 0

# SCAN AND RESET SIMULATION
# Both run on the final netlists and fail when one is missing. Neither target builds them.
.PHONY: scan-flush reset-xcheck
scan-flush:
	python3 scripts/scan_flush.py --jobs $(NUM_THREADS) --work $(P)/scan_flush $(P)/final.v
	$(MAKE) scan-flush-top

.PHONY: scan-flush-top
scan-flush-top:
	python3 scripts/scan_flush.py --jobs $(NUM_THREADS) --work $(T)/scan_flush $(T)/final.v $(P)/final.v

reset-xcheck:
	python3 scripts/reset_xcheck.py --work $(T)/reset_xcheck $(T)/final.v $(P)/final.v

# FLAT TIMING AND TOP METAL
# Both levels' final netlists and parasitics timed as one layout, in a session for each corner,
# then every partition port against its budget. Neither target builds the levels, and both fail
# when a file is missing. The budget record is written into the build folder, naming the build and
# commit, and runs/port_budgets_after.rst is its copy from the build that the README names.
FLAT = $(BUILD)/flat
PORT_BUDGET_TITLE ?= Port budgets after the rebudget
PORT_BUDGET_NOTE ?=
# The build's name in the run table (make signoff BUILD_ID=r31), which the record gives.
BUILD_ID ?= unnamed
PORT_BUDGET_OUTPUT ?= $(FLAT)/port_budgets_after.rst
TM2_GDS ?= $(T)/final.gds

.PHONY: flat-timing port-budgets tm2-spacing clock-arrivals net-detours release-targets
flat-timing:
	@mkdir -p $(FLAT); failed=0; \
	for corner in slow fast; do \
	  CORNER=$$corner PARTITION_DIR=$(P) TOP_DIR=$(T) FLAT_DIR=$(FLAT) MACROS="$(PARTITION_MACROS) $(TOP_MACROS)" \
	    sta -threads $(NUM_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/flat_$$corner.log 2>&1 \
	    || failed=1; \
	  grep -E '^FLAT (PASS|FAIL)' $(FLAT)/flat_$$corner.log || tail -3 $(FLAT)/flat_$$corner.log; \
	done; \
	test $$failed -eq 0

port-budgets:
	python3 scripts/port_budget_table.py --flat-dir $(FLAT) --netlist $(P)/final.v \
	  --title "$(PORT_BUDGET_TITLE)" --build "$(BUILD)" --build-id "$(BUILD_ID)" --note "$(PORT_BUDGET_NOTE)" \
	  --output $(PORT_BUDGET_OUTPUT)

tm2-spacing:
	$(KLAYOUT) -b -r scripts/tm2_spacing.py -rd gds=$(TM2_GDS)

# RELEASE TARGETS
# Clock arrivals on the top's final layout at both corners, the nets that detour round a macro, and
# the top's slack from its sign-off report with the patch stage's clock buffers. Each fails where a
# target of the release is missed.
ARRIVAL_STAGE ?= final
ARRIVAL_LOG = $(T)/$(subst final_,,$(ARRIVAL_STAGE)_)clock_arrivals
clock-arrivals:
	@failed=0; for corner in slow fast; do \
	  STAGE=$(ARRIVAL_STAGE) CORNER=$$corner $(T_ENV) $(OPENROAD) -exit -no_init scripts/clock_arrivals.tcl \
	    > $(ARRIVAL_LOG)_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(ARRIVAL|REGISTERS|SPREAD|CLOCK ARRIVALS)' $(ARRIVAL_LOG)_$$corner.log || tail -3 $(ARRIVAL_LOG)_$$corner.log; \
	done; \
	test $$failed -eq 0

# The partition's own clock insertion on its final layout at both corners, from its clk pin with the
# driver that its constraints put there, then the clock tree paths, rpt_data clock-to-output and input
# checks of its three timing views. Fails when a run fails or the slow mean is over its target of 2.0 ns.
PARTITION_CLOCK_LOGS ?= $(P)
.PHONY: partition-clock
partition-clock:
	@mkdir -p $(PARTITION_CLOCK_LOGS); failed=0; for corner in slow fast; do \
	  CORNER=$$corner $(P_ENV) $(OPENROAD) -exit -no_init scripts/partition_clock.tcl \
	    > $(PARTITION_CLOCK_LOGS)/partition_clock_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(DRIVER|INSERTION|PARTITION CLOCK)' $(PARTITION_CLOCK_LOGS)/partition_clock_$$corner.log \
	    || tail -3 $(PARTITION_CLOCK_LOGS)/partition_clock_$$corner.log; \
	done; \
	python3 scripts/partition_views.py $(P) $(PARTITION) > $(PARTITION_CLOCK_LOGS)/partition_clock_views.log 2>&1 || failed=1; \
	grep -E '^(VIEW|PARTITION VIEWS)' $(PARTITION_CLOCK_LOGS)/partition_clock_views.log \
	  || tail -3 $(PARTITION_CLOCK_LOGS)/partition_clock_views.log; \
	test $$failed -eq 0

net-detours:
	$(OPENROAD) -exit -no_init -python scripts/net_detours.py $(T) final --judge > $(T)/net_detours.rpt 2>&1 \
	  || { grep -E '^(CROSSING|DETOURS|OVER|UNMEASURED)' $(T)/net_detours.rpt || tail -3 $(T)/net_detours.rpt; exit 1; }
	grep -E '^(CROSSING|DETOURS)' $(T)/net_detours.rpt

TOP_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/$(TOP_CONFIG)/report.json
release-targets:
	python3 scripts/release_targets.py --report $(TOP_SIGNOFF_REPORT) --netlist $(T)/final.v \
	  --partition-report $(SIGNOFF_OUT)/$(PARTITION_CONFIG)/report.json --partition-netlist $(P)/final.v

# RESET ASSERTION INTO THE KEPT SRAMS
# The core reset's clear, from its clocked reset flop through the RESET_B-to-Q arcs to every input of
# the SRAMs whose contents a core reset keeps (both template SRAMs of the partition, the top's class
# table), for setup and hold on the final layouts with extracted parasitics and propagated clocks, at
# the slow and the fast corner in func. Fails on a negative slack, a missing path or a failed run.
.PHONY: reset-sram
reset-sram:
	@failed=0; for corner in slow fast; do \
	  STAGE=final CORNER=$$corner SIGNOFF_MODE=func $(P_ENV) $(OPENROAD) -exit -no_init scripts/reset_sram_timing.tcl \
	    > $(P)/reset_sram_$$corner.log 2>&1 || failed=1; \
	  grep -E '^RESET_SRAM (PASS|FAIL)' $(P)/reset_sram_$$corner.log || { tail -3 $(P)/reset_sram_$$corner.log; failed=1; }; \
	  STAGE=final CORNER=$$corner SIGNOFF_MODE=func $(T_ENV) $(OPENROAD) -exit -no_init scripts/reset_sram_timing.tcl \
	    > $(T)/reset_sram_$$corner.log 2>&1 || failed=1; \
	  grep -E '^RESET_SRAM (PASS|FAIL)' $(T)/reset_sram_$$corner.log || { tail -3 $(T)/reset_sram_$$corner.log; failed=1; }; \
	done; \
	test $$failed -eq 0

# STRICT ANTENNA CHECK
# The kit's antenna deck, made strict in a run-time copy: a diode or a driver counts for the metal
# and via layers from the one that joins it to a gate on, not for the layers below, and the cumulative
# metal ratio is judged against the limit of 200 for every net. It sees the gates and wires inside the
# partitions and SRAMs, which check_antennas doesn't. scripts/antenna_strict.py judges each level's
# report; a run can take over half an hour at the top. The deck takes a report path as relative to
# its input's folder, so both are given whole. antenna-probe runs the same deck and judge on
# two small layouts, one of which must fail.
ANTENNA_DIR = $(BUILD)/antenna
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
STDCELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
.PHONY: antenna-strict antenna-deck antenna-probe
antenna-deck:
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "antenna-deck: the kit's deck did not take the four edits"; exit 1; }

ANTENNA_LEVELS ?= $(P) $(T)
antenna-strict: antenna-deck
	@failed=0; for level_dir in $(ANTENNA_LEVELS); do \
	  level=$$(basename $$level_dir); \
	  test -s $$level_dir/final.gds || { echo "ANTENNA STRICT FAIL $$level: $$level_dir/final.gds is missing"; failed=1; continue; }; \
	  rm -f $(ANTENNA_DIR)/$$level.lyrdb; \
	  $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$$(realpath $$level_dir/final.gds) -rd topcell=$$level \
	    -rd report=$(abspath $(ANTENNA_DIR))/$$level.lyrdb -rd threads=$(NUM_THREADS) > $(ANTENNA_DIR)/$$level.log 2>&1 \
	    || { echo "ANTENNA STRICT FAIL $$level: the deck failed ($(ANTENNA_DIR)/$$level.log)"; failed=1; continue; }; \
	  $(OPENROAD) -exit -no_init -python scripts/antenna_strict.py $(ANTENNA_DIR)/$$level.lyrdb --level $$level \
	    --odb $$level_dir/final.odb --partition-odb $(P)/final.odb > $(ANTENNA_DIR)/$$level.rpt 2>&1 || failed=1; \
	  grep -E '^ANTENNA (MISS|STANDS|STRICT)' $(ANTENNA_DIR)/$$level.rpt | tail -40; \
	  grep -q "^ANTENNA STRICT PASS $$level" $(ANTENNA_DIR)/$$level.rpt || failed=1; \
	done; \
	test $$failed -eq 0

antenna-probe: antenna-deck
	rm -rf $(ANTENNA_DIR)/probe
	$(KLAYOUT) -b -r tests/antenna/probe.py -rd stdcell_gds=$(STDCELL_GDS) -rd out_dir=$(ANTENNA_DIR)/probe
	@failed=0; for name in bad good; do \
	  $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR))/probe/antenna_$$name.gds -rd topcell=antenna_$$name \
	    -rd report=$(abspath $(ANTENNA_DIR))/probe/$$name.lyrdb -rd threads=2 > $(ANTENNA_DIR)/probe/$$name.log 2>&1 || failed=1; \
	  python3 scripts/antenna_strict.py $(ANTENNA_DIR)/probe/$$name.lyrdb --level antenna_$$name > $(ANTENNA_DIR)/probe/$$name.rpt 2>&1; \
	  echo "$$name: exit $$?"; cat $(ANTENNA_DIR)/probe/$$name.rpt; \
	done; \
	grep -q '^ANTENNA STRICT FAIL antenna_bad: 1 nets' $(ANTENNA_DIR)/probe/bad.rpt || { echo "antenna-probe: the bad layout did not fail"; failed=1; }; \
	grep -q '^ANTENNA STRICT PASS antenna_good' $(ANTENNA_DIR)/probe/good.rpt || { echo "antenna-probe: the good layout did not pass"; failed=1; }; \
	test $$failed -eq 0

# SPARE CELLS
# Pictures of both final layouts with the spare cells drawn over them (final_spares.png).
.PHONY: spare-pictures
spare-pictures:
	$(P_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(P) -rd stage=final -rd highlight=spare_
	$(T_ENV) $(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$(T) -rd stage=final -rd highlight=spare_

# Count, mix, ties, placement and reach of the spare clusters, and the ID revision ties, on both final
# layouts.
.PHONY: spare-cells
spare-cells:
	@failed=0; for level_dir in $(P) $(T); do \
	  REVISION_SOURCE=$(RTL_DIR)/sam_apb.sv $(OPENROAD) -exit -no_init -python scripts/spare_cells.py $$level_dir final \
	    > $$level_dir/spare_cells.rpt 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL|SPARE CELLS)' $$level_dir/spare_cells.rpt || tail -3 $$level_dir/spare_cells.rpt; \
	done; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from synthesis to GDS and the partition's views, then the command on each level, our
# own scripts, the floorplan and scan targets on the final layouts and the hand-off views. Each step
# prints one line and every step runs; the target fails if one failed.
SIGNOFF_OUT = $(BUILD)/signoff
PARTITION_CONFIG ?= $(PARTITION)
TOP_CONFIG ?= $(TOP)
LEVEL_STEPS = \
	"partition signoff run signoff/$(PARTITION_CONFIG).toml --out $(SIGNOFF_OUT)/$(PARTITION_CONFIG) -D build=$(BUILD) -j $(NUM_THREADS)" \
	"top signoff run signoff/$(TOP_CONFIG).toml --out $(SIGNOFF_OUT)/$(TOP_CONFIG) -D build=$(BUILD) -D partition=$(P) -j $(NUM_THREADS)" \
	"latency-rtl scripts/latency_runs.sh $(SIGNOFF_OUT)/$(TOP_CONFIG)/bench $(SIGNOFF_OUT)/latency/rtl" \
	"latency-final scripts/latency_runs.sh $(SIGNOFF_OUT)/$(TOP_CONFIG)/gatesim/final $(SIGNOFF_OUT)/latency/final" \
	"scan-flush $(MAKE) scan-flush" \
	"reset-xcheck $(MAKE) reset-xcheck" \
	"flat-timing $(MAKE) flat-timing" \
	"reset-sram $(MAKE) reset-sram" \
	"port-budgets $(MAKE) port-budgets" \
	"tm2-spacing $(MAKE) tm2-spacing" \
	"clock-arrivals $(MAKE) clock-arrivals" \
	"partition-clock $(MAKE) partition-clock" \
	"net-detours $(MAKE) net-detours" \
	"release-targets $(MAKE) release-targets" \
	"spare-cells $(MAKE) spare-cells" \
	"restructure $(MAKE) restructure-check" \
	"partition-floorplan $(OPENROAD) -exit -no_init -python scripts/floorplan_check.py $(P) final" \
	"top-floorplan $(OPENROAD) -exit -no_init -python scripts/floorplan_check.py $(T) final" \
	"antenna-strict $(MAKE) antenna-strict"
SIGNOFF_STEPS = $(LEVEL_STEPS) "views $(MAKE) views"

.PHONY: signoff
signoff: final
	@mkdir -p $(SIGNOFF_OUT); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  name=$${step%% *}; command=$${step#* }; start=$$(date +%s); \
	  if $$command > $(SIGNOFF_OUT)/$$name.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$result $$name ($$(( $$(date +%s) - start )) s, $(SIGNOFF_OUT)/$$name.log)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# Layout, abstracts, timing models, netlists, parasitics and constraints of both levels, from their
# final databases. The target builds neither level and fails when a final file is missing. The
# partition's timing views are written in the mode the top was built against, the top's in func.
VIEWS ?= $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
# The SDC views are written by the timer from the routed layout, with the port delays' reference pin
# picked at both corners as the routing stages load them.
VIEW_SDC_CORNERS = slow fast
P_VIEW_MODE = flow
T_VIEW_MODE = func
VIEW_LEVELS = $(P) $(T)
VIEW_INPUTS = $(foreach level,$(VIEW_LEVELS),$(foreach file,final.odb final.v final.gds final.sdc \
	$(foreach corner,$(VIEW_CORNERS),final_$(corner).spef),$(level)/$(file))) \
	$(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)

.PHONY: views
views:
	@missing=0; for file in $(VIEW_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty; build the levels first"; missing=1; }; \
	done; test $$missing -eq 0
	mkdir -p $(VIEWS)/logs
	rm -f $(VIEWS)/$(PARTITION)[._]* $(VIEWS)/$(TOP)[._]* $(VIEWS)/MANIFEST.rst
	for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(VIEWS) CORNER=$$corner SIGNOFF_MODE=$(P_VIEW_MODE) $(P_ENV) $(OPENROAD) -exit -no_init flow/views.tcl \
	    > $(VIEWS)/logs/$(PARTITION)_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$(PARTITION)_$$corner.log; exit 1; }; \
	  VIEW_DIR=$(VIEWS) CORNER=$$corner SIGNOFF_MODE=$(T_VIEW_MODE) $(T_ENV) $(OPENROAD) -exit -no_init flow/views.tcl \
	    > $(VIEWS)/logs/$(TOP)_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$(TOP)_$$corner.log; exit 1; }; \
	done
	for level_dir in $(P) $(T); do \
	  level=$$(basename $$level_dir); \
	  cp $$level_dir/final.gds $(VIEWS)/$$level.gds; \
	  cp $$level_dir/final.v $(VIEWS)/$$level.v; \
	  for corner in $(VIEW_CORNERS); do cp $$level_dir/final_$$corner.spef $(VIEWS)/$${level}_$$corner.spef; done; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_DIR=$(VIEWS) SIGNOFF_MODE=$$mode CORNERS="$(VIEW_SDC_CORNERS)" $(P_ENV) $(OPENROAD) -exit -no_init flow/view_sdc.tcl \
	    > $(VIEWS)/logs/$(PARTITION)_$${mode}_sdc.log 2>&1 || { tail -20 $(VIEWS)/logs/$(PARTITION)_$${mode}_sdc.log; exit 1; }; \
	  VIEW_DIR=$(VIEWS) SIGNOFF_MODE=$$mode CORNERS="$(VIEW_SDC_CORNERS)" $(T_ENV) $(OPENROAD) -exit -no_init flow/view_sdc.tcl \
	    > $(VIEWS)/logs/$(TOP)_$${mode}_sdc.log 2>&1 || { tail -20 $(VIEWS)/logs/$(TOP)_$${mode}_sdc.log; exit 1; }; \
	done
	python3 scripts/view_manifest.py --views $(VIEWS) --build $(BUILD) --output $(VIEWS)/MANIFEST.rst \
	  --partition $(PARTITION) --partition-dir $(P) --partition-blocks "$(PARTITION_MACROS)" --partition-timing-mode $(P_VIEW_MODE) \
	  --top $(TOP) --top-dir $(T) --top-blocks "$(PARTITION) $(TOP_MACROS)" --top-timing-mode $(T_VIEW_MODE)

# METAL-ONLY ECO
# A patch from eco/ on the released database of a level, routed in a folder of its own, and that
# folder judged by the level's rehearsal configuration against the released DEF. The stage stops
# unless the released DEF and GDS equal the checksums that the release recorded.
RELEASE_CHECKSUMS = runs/release_checksums.sha256
METAL_ECO = $(BUILD)/metal_eco
MP = $(METAL_ECO)/$(PARTITION)
MT = $(METAL_ECO)/$(TOP)
MP_ENV = LEVEL=$(PARTITION) LEVEL_DIR=$(MP) MACROS="$(PARTITION_MACROS)" BLACK_BOXES="" RELEASED_DIR=$(P)
# The top's patch sees the released partition; a change in both levels names the partition's patched
# folder, once its views are written there.
METAL_ECO_PARTITION ?= $(P)
MT_ENV = LEVEL=$(TOP) LEVEL_DIR=$(MT) MACROS="$(TOP_MACROS)" BLACK_BOXES="$(PARTITION)" VIEWS_DIR=$(METAL_ECO_PARTITION) \
	RELEASED_DIR=$(T)
METAL_ECO_TOP_GDS = $(filter-out $(PARTITION_VIEWS)/final.gds,$(TOP_GDS)) $(METAL_ECO_PARTITION)/final.gds
ECO_PATCH_PARTITION ?= eco/$(PARTITION)_rehearsal.tcl
ECO_PATCH_TOP ?= eco/$(TOP)_rehearsal.tcl

define metal_eco_stage
$(1)/final.odb: $(2)/final.odb $(2)/final.gds flow/metal_eco.tcl $(4) $(RELEASE_CHECKSUMS) $(COMMON)
	mkdir -p $$(@D)
	cp $(2)/synth.v $(2)/cells.rpt $$(@D)/
	$$($(3)) $$(STAGE_ENV) ECO_PATCH=$(4) RELEASE_CHECKSUMS=$(RELEASE_CHECKSUMS) $$(OPENROAD) -exit -no_init flow/metal_eco.tcl \
	  > $$(@D)/metal_eco.log 2>&1 || (tail -20 $$(@D)/metal_eco.log; exit 1)
	$$($(3)) $$(KLAYOUT) -zz -r flow/picture.py -rd level_dir=$$(@D) -rd stage=final > /dev/null 2>&1

$(1)/final.gds: $(1)/final.odb flow/stream.py
	$$($(3)) $$(KLAYOUT) -zz -r flow/stream.py -rd level_dir=$$(@D) -rd gds_files="$(5)" > $$(@D)/stream.log 2>&1 \
	  || (tail -20 $$(@D)/stream.log; exit 1)
endef

$(eval $(call metal_eco_stage,$(MP),$(P),MP_ENV,$(ECO_PATCH_PARTITION),$(PARTITION_GDS)))
$(eval $(call metal_eco_stage,$(MT),$(T),MT_ENV,$(ECO_PATCH_TOP),$(METAL_ECO_TOP_GDS)))

# The rehearsal's checks: the frozen base, the routing and decks, timing and the bench on its netlist.
METAL_ECO_CHECKS = lock,bench,gatesim,equiv,frozen,routing,antenna,drc,lvs,timing
.PHONY: metal-eco
metal-eco: $(MP)/final.gds $(MT)/final.gds
	signoff run signoff/$(PARTITION)_rehearsal.toml --only $(METAL_ECO_CHECKS) --out $(SIGNOFF_OUT)/$(PARTITION)_rehearsal \
	  -D build=$(METAL_ECO) -D released=$(BUILD) -j $(NUM_THREADS)
	signoff run signoff/$(TOP)_rehearsal.toml --only $(METAL_ECO_CHECKS) --out $(SIGNOFF_OUT)/$(TOP)_rehearsal \
	  -D build=$(METAL_ECO) -D released=$(BUILD) -D partition=$(METAL_ECO_PARTITION) -j $(NUM_THREADS)

# Checksums of the released layouts, written once from the release build and committed.
.PHONY: release-checksums
release-checksums:
	cd $(BUILD) && sha256sum $(PARTITION)/final.def $(PARTITION)/final.gds $(TOP)/final.def $(TOP)/final.gds

# DERIVATIVE OF 128 TEMPLATES
# Eight MAC columns per partition: the RTL and bench of the head, with COLUMNS set to 8 in a copy of
# the package. Both levels are built by this Makefile in a folder of their own, judged as
# sam_partition_128 and tropea_sam_128, with the derivative's cases and budgets.
D128 = $(BUILD)/templates_128
D128_CASES = tests/cases/templates_128
D128_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(D128)/rtl/%,$(RTL_FILES))
D128_MAKE = $(MAKE) BUILD=$(D128) RTL_DIR=$(D128)/rtl RTL_FILES="$(D128_RTL_FILES)" DERIVATIVE=128 \
	PARTITION_CONFIG=$(PARTITION)_128 TOP_CONFIG=$(TOP)_128

$(D128)/design.json: $(RTL_FILES) $(TB_FILES) design.json designs/$(PARTITION).json scripts/derivative_design.py
	rm -rf $(D128)/rtl $(D128)/tb
	mkdir -p $(D128)/rtl $(D128)/tb
	cp $(RTL_FILES) $(D128)/rtl/
	cp $(TB_FILES) $(D128)/tb/
	sed -i 's/^\(  localparam int COLUMNS = \)6;/\18;/' $(D128)/rtl/sam_pkg.sv
	grep -q '^  localparam int COLUMNS = 8;' $(D128)/rtl/sam_pkg.sv
	python3 scripts/derivative_design.py --design designs/$(PARTITION).json --rtl $(D128)/rtl --tb $(D128)/tb \
	  --output $(D128)/$(PARTITION).json
	python3 scripts/derivative_design.py --rtl $(D128)/rtl --tb $(D128)/tb --cases $(D128_CASES) --output $@

.PHONY: sources-128 synth-128 final-128 signoff-128 views-128 bench-128
sources-128: $(D128)/design.json

synth-128: sources-128
	$(D128_MAKE) synth

final-128: sources-128
	$(D128_MAKE) final

# Both levels from synthesis to GDS, the command on each, our own scripts and the views, as make
# signoff does for the released block.
signoff-128: sources-128
	$(D128_MAKE) signoff

views-128: sources-128
	$(D128_MAKE) views

# The derivative's benches on its RTL, as CI runs them.
bench-128: sources-128
	signoff run signoff/$(PARTITION)_128.toml --only lock,design,bench --out $(CI_LOGS)/partition-128-signoff \
	  -D build=$(D128) -j $(NUM_THREADS)
	signoff run signoff/$(TOP)_128.toml --only lock,design,bench --out $(CI_LOGS)/top-128-signoff \
	  -D build=$(D128) -j $(NUM_THREADS)
