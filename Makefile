export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

export BUILD ?= build/flow
ORFS_WORK = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/anafi_xfb/base
NETLIST = $(ORFS_RESULTS)/1_2_yosys.v

RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SIM_MODELS = $(sort $(wildcard sim/*.v))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(ORFS_WORK) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

STAGE = scripts/stage.sh
RUN_OPENROAD = $(OPENROAD) -no_init -exit -threads $(THREADS)
FLOW_SETTINGS = $(FLOW_HOME)
FLOW_TCL = flow/setup.tcl constraints/func.sdc

.PHONY: cells-lanes ci signoff signoff-base signoff-eco test-flow-checks all lint synth unit-cells floorplan pdn gpl place check-floorplan test-check-floorplan congestion pin-case early model clean-flow

all: place

lint:
	verilator --lint-only -Wno-fatal $(RTL_FILES) $(SIM_MODELS) --top-module anafi_xfb

# synthesis
synth:
	$(STAGE) synth $(NETLIST) "$(RTL_FILES) flow/config.mk constraints/func.sdc" "$(FLOW_HOME)" \
		sh -c '$(ORFS) clean_synth >/dev/null && $(ORFS) synth'

# cell count of the flow's synthesis and the unit split at each lane count
LANE_COUNTS ?= 2 3 4

cells-lanes:
	for lanes in $(LANE_COUNTS); do \
		work=$(abspath $(BUILD))/lanes_$$lanes; \
		mkdir -p $$work/logs; \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$$work/orfs \
			VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(THREADS) VERILOG_TOP_PARAMS="NUM_LANES $$lanes" \
			DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" synth > $$work/logs/synth.log 2>&1 || exit 1; \
		BUILD=$$work NUM_LANES=$$lanes RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -c scripts/unit_cells.tcl -l $$work/logs/unit_cells.log || exit 1; \
		$(PYTHON_EXE) scripts/unit_cells.py $$work/unit_cells.json $$work/unit_cells.txt || exit 1; \
		echo "NUM_LANES $$lanes"; \
		grep -E " cells$$|Chip area" $$work/orfs/reports/asap7/anafi_xfb/base/synth_stat.txt; \
		cat $$work/unit_cells.txt; \
	done

unit-cells:
	mkdir -p $(BUILD)/reports
	RTL_FILES="$(RTL_FILES)" $(YOSYS) -q -c scripts/unit_cells.tcl -l $(BUILD)/logs/unit_cells.log
	$(PYTHON_EXE) scripts/unit_cells.py $(BUILD)/unit_cells.json $(BUILD)/reports/unit_cells.txt
	cat $(BUILD)/reports/unit_cells.txt

# layout stages
floorplan: synth
	$(STAGE) floorplan $(BUILD)/2_1_floorplan.odb "$(NETLIST) $(FLOW_TCL) flow/floorplan.tcl flow/scan_swap.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_OPENROAD) -log $(BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

pdn: floorplan
	$(STAGE) pdn $(BUILD)/2_2_pdn.odb "$(BUILD)/2_1_floorplan.odb $(FLOW_TCL) flow/pdn.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_OPENROAD) -log $(BUILD)/logs/2_2_pdn.log flow/pdn.tcl

gpl: pdn
	$(STAGE) gpl $(BUILD)/3_1_gpl.odb "$(BUILD)/2_2_pdn.odb $(FLOW_TCL) flow/global_place.tcl flow/eco_spares.tcl flow/clock_leaves.tcl flow/scan_stitch.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_OPENROAD) -log $(BUILD)/logs/3_1_gpl.log flow/global_place.tcl

place: gpl
	$(STAGE) place $(BUILD)/3_2_place.odb "$(BUILD)/3_1_gpl.odb $(FLOW_TCL) flow/place.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_OPENROAD) -log $(BUILD)/logs/3_2_place.log flow/place.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/3_2_place.def $(BUILD)/reports/3_2_place.png

congestion: place
	$(RUN_OPENROAD) -log $(BUILD)/logs/3_2_congestion.log flow/congestion.tcl

# floorplan and scan targets
check-floorplan:
	$(RUN_OPENROAD) -log $(BUILD)/logs/check_floorplan.log scripts/check_floorplan.tcl

test-check-floorplan: pin-case
	@if CHECK_DEF=$(BUILD)/cases/west_pin_moved.def CHECK_ONLY="pins macros keepouts" \
		$(RUN_OPENROAD) -log $(BUILD)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl; then \
		echo "check-floorplan passed a DEF with a misplaced pin"; exit 1; \
	fi
	@grep -q "FAIL west pins out of core order" $(BUILD)/logs/check_floorplan_bad.log
	@echo "check-floorplan rejected the misplaced pin, as expected"

pin-case: floorplan
	$(RUN_OPENROAD) -log $(BUILD)/logs/make_pin_case.log scripts/make_pin_case.tcl

# constraints and taps of the globally placed design against the specification's limits
early: gpl
	signoff run signoff/anafi_xfb.toml --early $(BUILD)/3_1_gpl.odb

model:
	$(MAKE) -C model

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/stamps

# four-state reset check of the control outputs, on RTL and on a netlist
XCHECK = build/xcheck
XCHECK_DB ?= $(BUILD)/3_2_place.odb
XCHECK_NETLIST ?= $(XCHECK)/gate/anafi_xfb.v
XCHECK_LIBERTY = $(foreach flavour,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

.PHONY: test-eco-vt

# the threshold swap stage's check must reject a resize and an added cell
test-eco-vt:
	mkdir -p $(BUILD)/logs
	$(OPENROAD) -no_init -exit -threads 1 tests/cases/eco_vt_swaps.tcl > $(BUILD)/logs/test_eco_vt.log 2>&1
	@grep -q "^PASS two flavour swaps accepted" $(BUILD)/logs/test_eco_vt.log
	@grep -q "^FAIL threshold swaps changed first from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L" $(BUILD)/logs/test_eco_vt.log
	@grep -q "^FAIL threshold swaps added added" $(BUILD)/logs/test_eco_vt.log
	@echo "the swap check rejected the resize and the added cell, as expected"

.PHONY: x-check test-x-check x-check-gate

x-check:
	scripts/xcheck.sh $(XCHECK)/rtl $(RTL_FILES) $(SIM_MODELS)

# a design that never sees rst_n low must fail on its unknown valids and readies
test-x-check:
	mkdir -p $(XCHECK)
	@if scripts/xcheck.sh -p +no_reset $(XCHECK)/no_reset $(RTL_FILES) $(SIM_MODELS) > $(XCHECK)/no_reset.log 2>&1; then \
		echo "x-check passed a design that was never reset"; exit 1; \
	fi
	@grep -q "^FAIL sc0_ready is x at cycle 5" $(XCHECK)/no_reset.log
	@grep -q "^FAIL axi_wvalid is x at cycle 5" $(XCHECK)/no_reset.log
	@grep -q "^reset x-check FAIL: .* outputs unknown" $(XCHECK)/no_reset.log
	@echo "x-check rejected the design that was never reset, as expected"

x-check-gate: $(XCHECK_NETLIST) $(XCHECK)/gate/cells.v
	scripts/xcheck.sh $(XCHECK)/gate $(XCHECK_NETLIST) $(XCHECK)/gate/cells.v $(SIM_MODELS)

$(XCHECK)/gate/anafi_xfb.v: $(XCHECK_DB) scripts/xcheck_netlist.tcl
	mkdir -p $(@D)
	XCHECK_DB=$< XCHECK_NETLIST=$@ $(OPENROAD) -no_init -exit -threads 1 -log $(XCHECK)/gate/netlist.log scripts/xcheck_netlist.tcl

# cell models from the Liberty functions
# yosys skips the clock gate's state table, so its model comes from sim/
$(XCHECK)/gate/cells.v:
	test -n "$(XCHECK_LIBERTY)"
	mkdir -p $(@D)
	$(YOSYS) -q -p "$(foreach lib,$(XCHECK_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# every result from a clean checkout to GDS, then the sign-off command and the project's own layout and scan scripts
# The script builds the closed design's views beside its sign-off run, and then the ECO stage, its views and its
# sign-off.
signoff: finish eco-synth eco-tb
	scripts/signoff.sh

# the closed design's sign-off alone, with its views and the project's scripts
signoff-base: finish
	scripts/signoff.sh base

# the ECO level alone, on the closed design's final database as it stands
signoff-eco: eco-synth eco-tb
	scripts/signoff.sh eco

# continuous integration: functional sign-off groups, the flow through global placement, the floorplan check and the early sign-off
ci:
	scripts/ci.sh

# hold and setup repair in mode shift, from database INPUT to OUTPUT in the build folder: $(call shift_repair,INPUT,OUTPUT)
define shift_repair
$(STAGE) $(2) $(BUILD)/$(2).odb "$(BUILD)/$(1).odb flow/setup.tcl constraints/shift.sdc flow/shift_repair.tcl" "$(FLOW_SETTINGS)" \
	env SHIFT_INPUT=$(1) SHIFT_OUTPUT=$(2) $(RUN_OPENROAD) -log $(BUILD)/logs/$(2).log flow/shift_repair.tcl
endef

-include flow/route.mk

# the flow's own constraint checks must reject bad constraint files
test-flow-checks: pdn
	CASE=unmatched $(RUN_OPENROAD) -log $(BUILD)/logs/test_flow_checks_unmatched.log scripts/test_flow_checks.tcl
	CASE=budgets $(RUN_OPENROAD) -log $(BUILD)/logs/test_flow_checks_budgets.log scripts/test_flow_checks.tcl

# scan shift simulation of a netlist through every chain
SCAN_SIM = build/scan_sim

.PHONY: scan-shift test-scan-shift

scan-shift test-scan-shift: NETLIST = $(BUILD)/results/final.v

scan-shift:
	scripts/scan_shift.sh $(NETLIST) $(SCAN_SIM)/shift

# chain 5 skips a flop and one flop of chain 9 stays out of shift, so the check must fail on both
test-scan-shift:
	mkdir -p $(SCAN_SIM)
	NETLIST=$(NETLIST) OUT=$(SCAN_SIM)/broken.v $(OPENROAD) -no_init -exit -threads 1 -log $(SCAN_SIM)/break.log scripts/scan_break.tcl
	@if scripts/scan_shift.sh $(SCAN_SIM)/broken.v $(SCAN_SIM)/broken > $(SCAN_SIM)/broken.log 2>&1; then \
		echo "scan-shift passed a netlist with two broken chains"; exit 1; \
	fi
	@cat $(SCAN_SIM)/broken.log
	@grep -q "^trace chain 5: broken .* forks to " $(SCAN_SIM)/broken.log
	@grep -Eq "^ +5 +[0-9]+ +[0-9]+ +[0-9]+ +(non-)?inverting +FAIL trace broken$$" $(SCAN_SIM)/broken.log
	@grep -Eq "^trace chain 9: [0-9]+ flops, (non-)?inverting$$" $(SCAN_SIM)/broken.log
	@grep -Eq "^ +9 +[0-9]+ +none +[0-9]+ +- +FAIL output does not follow scan_in$$" $(SCAN_SIM)/broken.log
	@grep -q "^SCAN SHIFT FAIL$$" $(SCAN_SIM)/broken.log
	@echo "scan-shift rejected the skipped flop in chain 5 and the flop out of shift in chain 9, as expected"

# layout targets that signoff does not measure: SLVT share, utilization after the tree and repair, clock
# arrival at the port registers and SRAMs, scan chains
LAYOUT_DB ?= $(BUILD)/results/final.odb
LAYOUT_CHECKS = build/layout_checks
LAYOUT_CASES = $(LAYOUT_CHECKS)/cases
LAYOUT_THREADS = 4
RUN_LAYOUT_OPENROAD = env THREADS=$(LAYOUT_THREADS) $(OPENROAD) -no_init -exit -threads $(LAYOUT_THREADS)

.PHONY: layout-figures test-layout-figures sram-paths

# slack of every SRAM's read and write paths at SS and FF, on the extracted views when LAYOUT_SPEF_FF is given too
sram-paths:
	mkdir -p $(LAYOUT_CHECKS)/logs
	SRAM_DB=$(LAYOUT_DB) $(if $(LAYOUT_SPEF_FF),SRAM_SPEF_SS=$(LAYOUT_SPEF) SRAM_SPEF_FF=$(LAYOUT_SPEF_FF)) \
		$(RUN_LAYOUT_OPENROAD) -log $(LAYOUT_CHECKS)/logs/sram_paths.log scripts/sram_paths.tcl

layout-figures:
	mkdir -p $(LAYOUT_CHECKS)/logs
	@status=0; \
	CHECK_DB=$(LAYOUT_DB) CHECK_ONLY="layout_utilization chains" $(RUN_LAYOUT_OPENROAD) \
		-log $(LAYOUT_CHECKS)/logs/layout_chains.log scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(LAYOUT_DB) $(if $(LAYOUT_SPEF),CHECK_SPEF=$(LAYOUT_SPEF)) $(RUN_LAYOUT_OPENROAD) \
		-log $(LAYOUT_CHECKS)/logs/layout_figures.log scripts/layout_figures.tcl || status=1; \
	exit $$status

# $(call layout_case,NAME,SETTINGS,SCRIPT,PATTERN): the script must fail on the case and print the pattern
define layout_case
@if $(2) $(RUN_LAYOUT_OPENROAD) -log $(LAYOUT_CHECKS)/logs/case_$(1).log $(3) > /dev/null 2>&1; then \
	echo "$(3) passed the case $(1)"; exit 1; \
fi
@grep -q -e '$(4)' $(LAYOUT_CHECKS)/logs/case_$(1).log || \
	{ echo "$(1): no line '$(4)' in $(LAYOUT_CHECKS)/logs/case_$(1).log"; exit 1; }
@grep '^FAIL' $(LAYOUT_CHECKS)/logs/case_$(1).log | sed 's/^/$(1): /'
endef

test-layout-figures:
	mkdir -p $(LAYOUT_CHECKS)/logs
	rm -f $(LAYOUT_CASES)/missing.odb
	for case in slvt_swapped macro_unplaced sram_clock_late chains_unbalanced chain_on_reset_sync spef_header spef_one_net; do \
		CASE=$$case CHECK_DB=$(LAYOUT_DB) $(RUN_LAYOUT_OPENROAD) -log $(LAYOUT_CHECKS)/logs/make_$$case.log \
			scripts/make_layout_cases.tcl > /dev/null || exit 1; \
	done
	$(call layout_case,missing_database,CHECK_DB=$(LAYOUT_CASES)/missing.odb,scripts/layout_figures.tcl,^FAIL no database)
	$(call layout_case,sram_paths_missing_database,SRAM_DB=$(LAYOUT_CASES)/missing.odb,scripts/sram_paths.tcl,^FAIL no database)
	$(call layout_case,slvt_swapped,CHECK_DB=$(LAYOUT_CASES)/slvt_swapped.odb CHECK_ONLY=slvt,scripts/layout_figures.tcl,^FAIL SLVT .* above 32%)
	$(call layout_case,macro_unplaced,CHECK_DB=$(LAYOUT_CASES)/macro_unplaced.odb CHECK_ONLY=layout_utilization,scripts/check_floorplan.tcl,^FAIL macro u_staging3.macro.memory is not placed)
	$(call layout_case,chains_unbalanced,CHECK_DB=$(LAYOUT_CASES)/chains_unbalanced.odb CHECK_ONLY=chains,scripts/check_floorplan.tcl,^FAIL chains of [0-9]* to [0-9]* flops differ by more than 5)
	$(call layout_case,chain_on_reset_sync,CHECK_DB=$(LAYOUT_CASES)/chain_on_reset_sync.odb CHECK_ONLY=chains,scripts/check_floorplan.tcl,^FAIL scan_out.3. is driven by the reset synchronizer)
	$(call layout_case,sram_clock_late,CHECK_DB=$(LAYOUT_CASES)/sram_clock_late.odb CHECK_ONLY=clocks,scripts/layout_figures.tcl,^FAIL u_staging2.macro.memory lead -[0-9.]* ps at the slow corner)
	$(call layout_case,spef_header,CHECK_DB=$(LAYOUT_DB) CHECK_SPEF=$(LAYOUT_CASES)/spef_header.spef CHECK_ONLY=clocks,scripts/layout_figures.tcl,^FAIL clocks could not run: .*syntax error)
	$(call layout_case,spef_one_net,CHECK_DB=$(LAYOUT_DB) CHECK_SPEF=$(LAYOUT_CASES)/spef_one_net.spef CHECK_ONLY=clocks,scripts/layout_figures.tcl,^FAIL clocks could not run: [0-9]* drivers have no parasitics)
	@echo "the layout figures and the chain check rejected every bad case, as expected"

# every bench run of design.json at each lane count, each build in a folder of its own, with the
# staging occupancy check that reads registers inside the design
# A failing run counts as pending, and does not fail the target, when a bench row of signoff/pending names the run
# and every test that failed in it begins that row's text.
# The bench must not override the design's parameters, so each build takes a copy of the top with its
# NUM_LANES default changed, and passes the same value to the bench's own NUM_LANES.
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_LANES ?= 2 3 4
BENCH_SECONDS ?= 60
BENCH_TOP_FILE = rtl/anafi_xfb.v
BENCH_DESIGN ?= design.json
BENCH_LEVEL ?= anafi_xfb
BENCH_PENDING ?= signoff/pending
design_list = $(shell $(PYTHON_EXE) -c 'import json; d = json.load(open("$(BENCH_DESIGN)")); print(" ".join($(1)))')
BENCH_FILES = $(filter-out $(BENCH_TOP_FILE),$(call design_list,d["files"])) $(SIM_MODELS) \
	$(call design_list,d["bench"]["files"])
BENCH_PERIOD = $(call design_list,[str(d["clocks"][0]["period_ns"])])

.PHONY: bench-lanes

bench-lanes:
	mkdir -p $(BENCH_BUILD)
	$(PYTHON_EXE) -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
		> $(BENCH_BUILD)/plusargs.txt
	@status=0; \
	for lanes in $(BENCH_LANES); do \
		dir=$(BENCH_BUILD)/lanes_$$lanes; \
		mkdir -p $$dir/runs; \
		echo "NUM_LANES $$lanes"; \
		sed -E "s/(parameter +(integer +)?NUM_LANES *= *)[0-9]+/\1$$lanes/" $(BENCH_TOP_FILE) > $$dir/anafi_xfb.v; \
		if ! grep -Eq "parameter +(integer +)?NUM_LANES *= *$$lanes\b" $$dir/anafi_xfb.v; then \
			echo "  FAIL no NUM_LANES default in $(BENCH_TOP_FILE)"; status=1; continue; \
		fi; \
		if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) --top-module anafi_xfb_tb \
			+define+STAGING_OCCUPANCY +define+TAG_GAP -GNUM_LANES=$$lanes -Mdir $$dir/obj -o sim $$dir/anafi_xfb.v $(BENCH_FILES) > $$dir/build.log 2>&1; then \
			echo "  FAIL build, see $$dir/build.log"; status=1; continue; \
		fi; \
		while read -r args; do \
			name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
			log=$$dir/runs/$$name.log; \
			start=$$(date +%s%N); \
			timeout $(BENCH_SECONDS) $$dir/obj/sim $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
			code=$$?; \
			tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
			last=$$(grep -v '^- ' $$log | tail -n 1); \
			if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
				result=PASS; \
			else \
				result=FAIL; \
				pending=$$(grep -v '^#' $(BENCH_PENDING) 2>/dev/null | while read -r key text; do \
					level=$${key%%:*}; rest=$${key#*:}; \
					case "$(BENCH_LEVEL)" in $$level) ;; *) continue ;; esac; \
					[ "$${rest%%:*}" = bench ] || continue; \
					pattern=$${rest#*:}; case "$$name" in $${pattern#run/}) echo "$${text%%:*}" ;; esac; \
				done); \
				failed=$$(sed -n 's/^test \([a-z_]*\): [0-9]* checks failed$$/\1/p' $$log); \
				if [ $$code -eq 0 ] && [ -n "$$pending" ] && [ -n "$$failed" ] && \
					echo "$$last" | grep -Eq '^BENCH FAIL [0-9]+ checks failed$$' && ! grep -q '%Error' $$log && \
					[ -z "$$(echo "$$failed" | grep -vxF "$$pending")" ]; then \
					result=PENDING; \
				fi; \
				[ $$result = FAIL ] && status=1; \
			fi; \
			figures=$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' '); \
			printf '  %s %-24s %3d.%d s  %s\n' "$$result" "$$name" $$((tenths / 10)) $$((tenths % 10)) "$$figures"; \
			if [ "$$result" != PASS ]; then grep -m 3 -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/    /'; fi; \
		done < $(BENCH_BUILD)/plusargs.txt; \
	done; \
	exit $$status

# the bench's tag gap check on a copy of the RTL whose crossbar skips the read stage for tags, so that a draw's
# tag reaches the lanes four cycles after its pending set is copied
TAG_GAP_BUILD = build/tag_gap
TAG_GAP_LOG = $(TAG_GAP_BUILD)/order.log

.PHONY: test-tag-gap

test-tag-gap:
	rm -rf $(TAG_GAP_BUILD)
	mkdir -p $(TAG_GAP_BUILD)
	cp -r rtl $(TAG_GAP_BUILD)/rtl
	patch -d $(TAG_GAP_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < tests/cases/tag_gap_short.patch
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) --top-module anafi_xfb_tb \
		+define+TAG_GAP -GNUM_LANES=2 -Mdir $(TAG_GAP_BUILD)/obj -o sim \
		$(TAG_GAP_BUILD)/rtl/*.v $(SIM_MODELS) tb/anafi_xfb_ref_model.sv tb/anafi_xfb_tb.sv > $(TAG_GAP_BUILD)/build.log 2>&1
	-timeout $(BENCH_SECONDS) $(TAG_GAP_BUILD)/obj/sim +test=order +period_ns=$(BENCH_PERIOD) > $(TAG_GAP_LOG) 2>&1
	@if grep -q '^BENCH PASS' $(TAG_GAP_LOG); then \
		echo "the bench passed a draw tag four cycles behind its pending set"; exit 1; \
	fi
	@grep -m 1 '^BENCH FAIL tag gap' $(TAG_GAP_LOG)
	@grep -Eq '^BENCH FAIL tag gap: lane [01] took draw tag [0-9a-f]{2} 4 cycles after its pending set was copied, at least 5 needed' \
		$(TAG_GAP_LOG)
	@echo "the tag gap check rejected the draw tag four cycles behind its pending set, as expected"

# the ECO's RTL: a copy of rtl/ with the ECO patch applied, which must apply exactly
ECO_RTL_PATCH ?= eco/rtl.patch

.PHONY: eco-rtl

eco-rtl:
	rm -rf build/eco/rtl
	mkdir -p build/eco/rtl
	cp rtl/*.v build/eco/rtl/
	patch -d build/eco -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_RTL_PATCH)

# the ECO's bench, a copy of tb/ with eco/tb.patch applied, and its runs at each lane count on the ECO's RTL
.PHONY: eco-tb eco-bench

eco-tb:
	rm -rf build/eco/tb
	mkdir -p build/eco
	cp -r tb build/eco/tb
	patch -d build/eco -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < eco/tb.patch

eco-bench: eco-rtl eco-tb
	$(MAKE) --no-print-directory bench-lanes BENCH_DESIGN=eco/design.json BENCH_TOP_FILE=build/eco/rtl/anafi_xfb.v \
		BENCH_BUILD=build/eco_bench BENCH_LEVEL=anafi_xfb_eco

# the flow's synthesis of the ECO's RTL, which is also the ECO level's synthesized netlist
ECO_RTL_FILES = $(patsubst rtl/%,build/eco/rtl/%,$(RTL_FILES))
ECO_NETLIST = $(abspath $(BUILD)/eco/orfs)/results/asap7/anafi_xfb/base/1_2_yosys.v
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/eco/orfs) \
	VERILOG_FILES="$(abspath $(ECO_RTL_FILES))" \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: eco-synth eco-early

eco-synth: eco-rtl
	$(STAGE) eco_synth $(ECO_NETLIST) "$(ECO_RTL_FILES) flow/config.mk constraints/func.sdc" "$(FLOW_HOME)" \
		sh -c '$(ECO_ORFS) clean_synth >/dev/null && $(ECO_ORFS) synth'

# constraints of the ECO level on its synthesized netlist
eco-early: eco-synth
	signoff run signoff/anafi_xfb_eco.toml -D flow=$(BUILD) --early $(ECO_NETLIST) --out build/signoff/eco_early
