BUILD ?= build/flow
OPENROAD ?= openroad
STAGE ?= scripts/stage.sh
FLOW_SETTINGS ?= $(FLOW_HOME)
FLOW_TCL ?= flow/setup.tcl constraints/func.sdc
PLACE_TARGET ?= place

# The router's run time and memory grow with threads, so the later stages keep a fixed count. Detailed routing
# took 28 GB at six threads in run D.
ROUTE_THREADS = 8
RUN_ROUTE_OPENROAD = env BUILD=$(BUILD) THREADS=$(ROUTE_THREADS) $(OPENROAD) -no_init -exit -threads $(ROUTE_THREADS)

.PHONY: cts cts-shift grt grt-shift route eco finish views

cts: $(PLACE_TARGET)
	mkdir -p $(BUILD)/logs
	$(STAGE) cts $(BUILD)/4_1_cts.odb "$(BUILD)/3_2_place.odb $(FLOW_TCL) flow/cts.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_ROUTE_OPENROAD) -log $(BUILD)/logs/4_1_cts.log flow/cts.tcl

# shift paths repaired on the tree
cts-shift: cts
	$(call shift_repair,4_1_cts,4_2_shift)

# global route with repair on its parasitics, then the shift paths again
grt: cts-shift
	$(STAGE) grt $(BUILD)/5_1_grt.odb "$(BUILD)/4_2_shift.odb $(FLOW_TCL) flow/grt_repair.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_ROUTE_OPENROAD) -log $(BUILD)/logs/5_1_grt.log flow/grt_repair.tcl

grt-shift: grt
	$(call shift_repair,5_1_grt,5_1_shift)

route: grt-shift
	$(STAGE) route $(BUILD)/5_2_route.odb "$(BUILD)/5_1_shift.odb $(FLOW_TCL) flow/pin_cuts.tcl flow/route.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_ROUTE_OPENROAD) -log $(BUILD)/logs/5_2_route.log flow/route.tcl

# repair of the last paths on the routed, extracted database
# One round routes the whole design again in about two hours, so the rounds stop at one unless asked for more.
ECO_ROUNDS ?= 1
# The rounds route the changed nets alone and keep every other wire. A whole-design route (full) moves many
# nets that the repair did not touch, and run K's round lost its repair that way. Pins that a route of the same
# database found without access point (DRT-1231) are listed, so that their nets are routed from the start.
ECO_ROUTE ?= changed
ECO_STUCK_PINS ?= flow/run_k/round_stuck_pins.txt
eco: route
	$(STAGE) eco $(BUILD)/5_3_eco.odb "$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(FLOW_TCL) \
		flow/eco_route.tcl flow/eco.tcl flow/eco_vt.tcl flow/eco_vt_check.tcl flow/eco_fix.tcl \
		flow/pin_cuts.tcl flow/eco_cuts.tcl flow/cut_nets.txt scripts/eco_rounds.sh" "$(FLOW_SETTINGS) rounds $(ECO_ROUNDS) route $(ECO_ROUTE)" \
		env BUILD=$(BUILD) THREADS=$(ROUTE_THREADS) ROUNDS=$(ECO_ROUNDS) ROUTE=$(ECO_ROUTE) ECO_STUCK_PINS=$(ECO_STUCK_PINS) OPENROAD=$(OPENROAD) scripts/eco_rounds.sh

# final views and GDS
KIT = $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach master,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(KIT)/lef/$(master).lef)
CELL_GDS = $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

finish: eco
	$(STAGE) finish $(BUILD)/results/final.odb "$(BUILD)/5_3_eco.odb $(FLOW_TCL) flow/finish.tcl" "$(FLOW_SETTINGS)" \
		$(RUN_ROUTE_OPENROAD) -log $(BUILD)/logs/6_finish.log flow/finish.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(BUILD)/results/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)/results
# The technology file names its LEFs relative to the DEF, so the stream runs in the DEF's folder. The kit has
# no layout for the SRAMs, which stay empty cells.
	$(STAGE) gds $(BUILD)/results/final.gds "$(BUILD)/results/final.def $(BUILD)/results/klayout.lyt" "$(FLOW_SETTINGS)" \
		sh -c 'cd $(BUILD)/results && GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=anafi_xfb \
		-rd in_def=final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=final.gds \
		-rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > ../logs/6_gds.log 2>&1'

# hand-off views
# VIEW_RESULTS is the folder of a final database and its GDS, and the views go to the views folder beside it. An
# empty FINISH_TARGET or ECO_LAYOUT_TARGET takes the database as it stands, without building it first.
FINISH_TARGET ?= finish
ECO_LAYOUT_TARGET ?= eco-layout
VIEW_RESULTS ?= $(BUILD)/results
VIEW_LEVEL ?= base
VIEW_DIR = $(patsubst %/,%,$(dir $(VIEW_RESULTS)))/views
VIEW_DB = $(VIEW_RESULTS)/final.odb
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_THREADS = 2
RUN_VIEW_OPENROAD = env BUILD=$(BUILD) THREADS=$(VIEW_THREADS) VIEW_RESULTS=$(VIEW_RESULTS) VIEW_DIR=$(VIEW_DIR) \
	$(OPENROAD) -no_init -exit -threads $(VIEW_THREADS)
VIEW_LOG = $(BUILD)/logs/views_$(VIEW_LEVEL)

.PHONY: views-base views-eco view-files view-dir view-gds view-lef view-netlist view-spef \
	$(VIEW_MODES:%=view-sdc-%) $(VIEW_CORNERS:%=view-liberty-%) pin-order pin-table test-pin-order

views: views-base views-eco

views-base: $(FINISH_TARGET)
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(BUILD)/results VIEW_LEVEL=base

views-eco: $(ECO_LAYOUT_TARGET)
	$(MAKE) --no-print-directory view-files VIEW_RESULTS=$(BUILD)/eco/final VIEW_LEVEL=eco

view-files: view-gds view-lef view-netlist view-spef $(VIEW_MODES:%=view-sdc-%) $(VIEW_CORNERS:%=view-liberty-%) \
	pin-order

view-dir:
	mkdir -p $(VIEW_DIR) $(BUILD)/logs

view-gds: view-dir
	$(STAGE) views_$(VIEW_LEVEL)_gds $(VIEW_DIR)/anafi_xfb.gds "$(VIEW_RESULTS)/final.gds" "" \
		cp $(VIEW_RESULTS)/final.gds $(VIEW_DIR)/anafi_xfb.gds

view-lef: view-dir
	$(STAGE) views_$(VIEW_LEVEL)_lef $(VIEW_DIR)/anafi_xfb.lef "$(VIEW_DB) flow/setup.tcl flow/views.tcl" \
		"$(FLOW_SETTINGS)" $(RUN_VIEW_OPENROAD) -log $(VIEW_LOG)_lef.log flow/views.tcl

view-netlist: view-dir
	$(STAGE) views_$(VIEW_LEVEL)_netlist $(VIEW_DIR)/anafi_xfb.v "$(VIEW_DB) flow/setup.tcl flow/views_netlist.tcl" \
		"$(FLOW_SETTINGS)" $(RUN_VIEW_OPENROAD) -log $(VIEW_LOG)_netlist.log flow/views_netlist.tcl

# one extraction written under each corner's name
view-spef: view-dir
	$(STAGE) views_$(VIEW_LEVEL)_spef $(VIEW_DIR)/anafi_xfb_ss.spef "$(VIEW_DB) flow/setup.tcl flow/views_spef.tcl" \
		"$(FLOW_SETTINGS)" $(RUN_VIEW_OPENROAD) -log $(VIEW_LOG)_spef.log flow/views_spef.tcl

$(VIEW_MODES:%=view-sdc-%): view-sdc-%: view-spef
	$(STAGE) views_$(VIEW_LEVEL)_sdc_$* $(VIEW_DIR)/anafi_xfb_$*.sdc \
		"$(VIEW_DB) $(VIEW_DIR)/anafi_xfb_ss.spef $(VIEW_DIR)/anafi_xfb_ff.spef flow/setup.tcl flow/views_sdc.tcl constraints/$*.sdc" \
		"$(FLOW_SETTINGS)" env VIEW_MODE=$* $(RUN_VIEW_OPENROAD) -log $(VIEW_LOG)_sdc_$*.log flow/views_sdc.tcl

$(VIEW_CORNERS:%=view-liberty-%): view-liberty-%: view-spef view-sdc-func
	$(STAGE) views_$(VIEW_LEVEL)_liberty_$* $(VIEW_DIR)/anafi_xfb_$*.lib \
		"$(VIEW_DB) $(VIEW_DIR)/anafi_xfb_$*.spef $(VIEW_DIR)/anafi_xfb_func.sdc flow/setup.tcl flow/views_liberty.tcl" \
		"$(FLOW_SETTINGS)" env VIEW_CORNER=$* $(RUN_VIEW_OPENROAD) -log $(VIEW_LOG)_liberty_$*.log flow/views_liberty.tcl

# pin order for the neighbours' floorplans, and its table in the integration notes
pin-order: view-dir
	$(STAGE) views_$(VIEW_LEVEL)_pins $(VIEW_DIR)/anafi_xfb.pins "$(VIEW_DB) flow/setup.tcl scripts/pin_order.tcl" \
		"$(FLOW_SETTINGS)" env PIN_DB=$(VIEW_DB) PIN_OUTPUT=$(VIEW_DIR)/anafi_xfb.pins \
		$(RUN_VIEW_OPENROAD) -log $(VIEW_LOG)_pins.log scripts/pin_order.tcl

pin-table: pin-order
	$(PYTHON_EXE) scripts/pin_table.py $(VIEW_DIR)/anafi_xfb.pins doc/integration.rst

# a pin off the die edge and a block without signal pins must both stop the pin order
PIN_CASES = $(BUILD)/pin_cases

test-pin-order:
	mkdir -p $(PIN_CASES)
	@for case in pin_off_edge no_pins; do \
		rm -f $(PIN_CASES)/$$case.pins; \
		if env PIN_DEF=tests/cases/$$case.def PIN_OUTPUT=$(PIN_CASES)/$$case.pins $(RUN_VIEW_OPENROAD) \
			-log $(PIN_CASES)/$$case.log scripts/pin_order.tcl > /dev/null 2>&1; then \
			echo "pin_order.tcl passed the case $$case"; exit 1; \
		fi; \
		if [ -e $(PIN_CASES)/$$case.pins ]; then \
			echo "pin_order.tcl wrote a pin order for the case $$case"; exit 1; \
		fi; \
	done
	@grep -q "^FAIL axi_awvalid at (37.300, 22.844) is off the die edge$$" $(PIN_CASES)/pin_off_edge.log
	@grep -q "^FAIL no signal pins in tests/cases/no_pins.def$$" $(PIN_CASES)/no_pins.log
	@grep -h '^FAIL' $(PIN_CASES)/pin_off_edge.log $(PIN_CASES)/no_pins.log
	@echo "the pin order rejected the pin off the die edge and the block without pins, as expected"

# the late change on the closed database
# The changed RTL goes through the flow's own synthesis in a build folder of its own, and the ECO stage copies
# what changed into the closed database. It follows the closed design's sign-off run (scripts/signoff.sh).
# The stage routes the whole design again and ends with the extracted database in $(ECO_BUILD)/results. Threshold
# swaps on it, and the electrical and hold repair with a route of the changed nets alone, write the ECO's final
# database, netlist, SPEF and GDS to $(ECO_BUILD)/final.
ECO_THREADS ?= 10
ECO_BUILD = $(BUILD)/eco
RUN_ECO_OPENROAD = env BUILD=$(BUILD) THREADS=$(ECO_THREADS) $(OPENROAD) -no_init -exit -threads $(ECO_THREADS)

.PHONY: eco-layout

eco-layout: $(FINISH_TARGET) eco-synth
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/results
	$(STAGE) eco_layout $(ECO_BUILD)/results/final.odb \
		"$(BUILD)/results/final.odb $(NETLIST) $(ECO_NETLIST) $(FLOW_TCL) flow/eco_cones.tcl flow/eco_route.tcl flow/pin_cuts.tcl flow/eco_layout.tcl" \
		"$(FLOW_SETTINGS)" $(RUN_ECO_OPENROAD) -log $(ECO_BUILD)/logs/eco_layout.log flow/eco_layout.tcl
	$(STAGE) eco_swaps $(ECO_BUILD)/final/final.odb \
		"$(ECO_BUILD)/results/final.odb $(ECO_BUILD)/results/final.spef $(BUILD)/results/final.odb $(ECO_BUILD)/reports/eco_removed.toml \
		$(FLOW_TCL) flow/eco_vt.tcl flow/eco_vt_check.tcl flow/eco_route.tcl flow/eco_fix.tcl scripts/eco_rounds.sh \
		flow/eco_placements.tcl flow/eco_write.tcl scripts/eco_layout_swaps.sh" \
		"$(FLOW_SETTINGS)" env THREADS=$(ECO_THREADS) OPENROAD=$(OPENROAD) scripts/eco_layout_swaps.sh $(ECO_BUILD)/results $(ECO_BUILD)/final \
		$(BUILD)/results/final.odb $(ECO_BUILD)/reports
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/final/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_BUILD)/final
	$(STAGE) eco_gds $(ECO_BUILD)/final/final.gds "$(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/klayout.lyt" \
		"$(FLOW_SETTINGS)" sh -c 'cd $(ECO_BUILD)/final && GDS_ALLOW_EMPTY="fakeram.*" $(KLAYOUT) -zz -rd design_name=anafi_xfb \
		-rd in_def=final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=final.gds \
		-rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > ../logs/eco_gds.log 2>&1'
