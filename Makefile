# Amesburyite-ANSD build

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build/flow
RTL       ?= $(sort $(wildcard rtl/*.sv))
export FLOW_HOME THREADS

# Speed grade: 850 (the specification's 850 MHz) or 1g (1 GHz). The flow
# closes setup at the grade's period, and both grades share the shift mode.
GRADE ?= 850
export GRADE
ifeq ($(GRADE),850)
PERIOD_PS    := 1176
SDC          := constraints/func.sdc
ECO_FUNC_SDC := constraints/eco_func.sdc
REPAIR_FROM  := final
REPAIR_FLOORS :=
BASE_CONFIGS := ansd
ECO_CONFIGS  := ansd_eco
SIGNOFF_JOBS ?= 6
else ifeq ($(GRADE),1g)
PERIOD_PS    := 1000
SDC          := constraints/func_1g.sdc
ECO_FUNC_SDC := constraints/eco_func_1g.sdc
REPAIR_FROM  := vt
REPAIR_FLOORS := HOLD_FLOOR_FF=5 SLEW_FLOOR_PCT=10 FLOOR_ROUNDS=2
BASE_CONFIGS := ansd_1g ansd
ECO_CONFIGS  := ansd_eco_1g ansd_eco
SIGNOFF_JOBS ?= 3
else
$(error GRADE is 850 or 1g, not $(GRADE))
endif
# Each revision is signed off under its grade's configuration and, in the
# 1 GHz grade, under the 850 MHz one too, on the same database. Those runs
# go side by side, SIGNOFF_JOBS jobs each.

# Every function-mode file that the grade's SDC reads
SDC_FILES     := $(sort $(SDC) constraints/func.sdc)
ECO_SDC_FILES := $(sort $(ECO_FUNC_SDC) constraints/eco_func.sdc constraints/func.sdc)

ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ansd/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/ansd/base
ORFS_ARGS    := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
                VERILOG_FILES="$(abspath $(RTL))" ABC_CLOCK_PERIOD_IN_PS=$(PERIOD_PS) SDC_FILE=$(abspath $(SDC)) \
                DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

STAGE    := flow/stage.sh $(BUILD)
OPENROAD := openroad -no_init -threads $(THREADS) -exit
SESSION  := flow/open.tcl flow/settings.tcl $(SDC_FILES)

# Each stage reads the database of the one before it and runs again only
# when the content of its inputs changes.
run = IN=$(BUILD)/$(2).odb OUT=$(BUILD)/$(3).odb SDC=$(SDC) \
      $(STAGE) $(3) "$(BUILD)/$(2).odb flow/$(1).tcl $(SESSION)" $(OPENROAD) flow/$(1).tcl

.PHONY: synth floorplan macros pins keepout taps pdn scan global_place stitch place repair \
        cts restitch cts_repair hold hold_shift route_global route_hold route_hold_shift route final vt route_repair gds check-floorplan image clean test model model-check early signoff

# A hold stage: script, input and output stage, SDC, corner and margin in ps
# The session is flow/timing_session.tcl, with the clock gates' run-time
# libraries in $(BUILD)/liberty.
hold_run = IN=$(BUILD)/$(2).odb OUT=$(BUILD)/$(3).odb SDC=$(4) \
      $(STAGE) $(3) "$(BUILD)/$(2).odb flow/$(1).tcl flow/timing_session.tcl flow/icg_liberty.py flow/routing.tcl flow/settings.tcl $(sort $(4) $(SDC_FILES))" \
      env CORNER=$(5) HOLD_MARGIN=$(6) LIBERTY_DIR=$(BUILD)/liberty $(OPENROAD) flow/$(1).tcl
ROUTE_HOLD_MARGIN := 5

# The routed database that the GDS, the netlist and the own checks take
FINAL    := 18_route_repair
FINAL_DB := $(BUILD)/$(FINAL).odb

# Synthesis
synth:
	@$(STAGE) 1_synth "$(RTL) flow/config.mk flow/keep_count.tcl $(SDC_FILES)" sh -c '\
	  $(MAKE) --no-print-directory $(ORFS_ARGS) clean_synth synth && \
	  cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/1_synth.odb && \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v && \
	  cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/1_synth.rpt'

# Floorplan
floorplan: synth
	@$(call run,floorplan,1_synth,2_floorplan)

macros: floorplan
	@$(call run,macros,2_floorplan,3_macros)

pins: macros
	@$(call run,pins,3_macros,4_pins)

keepout: pins
	@$(call run,keepout,4_pins,5_keepout)

taps: keepout
	@$(call run,taps,5_keepout,6_taps)

pdn: taps
	@$(call run,pdn,6_taps,7_pdn)

# Placement
scan: pdn
	@$(call run,scan,7_pdn,8_scan)

global_place: scan
	@$(call run,place,8_scan,9_place)

stitch: global_place
	@$(call run,stitch,9_place,10_stitch)

# The CI target: the flow through global placement and scan stitching, held
# to its constraints, macros and supplies
place: stitch
	@IN=$(BUILD)/10_stitch.odb SDC=$(SDC) $(STAGE) check_place "" $(OPENROAD) scripts/check_place.tcl

repair: stitch
	@$(call run,repair,10_stitch,11_repair)

# Clock tree
cts: repair
	@$(call run,cts,11_repair,12_cts)

# Scan chains ordered by clock leaf
restitch: cts
	@IN=$(BUILD)/12_cts.odb OUT=$(BUILD)/12_restitch.odb SDC=$(SDC) STITCHED=$(BUILD)/10_stitch.chains \
	  $(STAGE) 12_restitch "$(BUILD)/12_cts.odb $(BUILD)/10_stitch.chains $(BUILD)/10_stitch.rpt flow/restitch.tcl $(SESSION)" \
	  $(OPENROAD) flow/restitch.tcl

cts_repair: restitch
	@$(call run,cts_repair,12_restitch,13_cts_repair)

# Hold repair, one corner and mode a session: the function mode at FF, then
# the shift mode at SS, where the AXI4-Lite inputs are tightest
hold: cts_repair
	@$(call hold_run,hold,13_cts_repair,14_hold,$(SDC),FF,0)

hold_shift: hold
	@$(call hold_run,hold,14_hold,14_hold_shift,constraints/shift.sdc,SS,10)

# Routing
route_global: hold_shift
	@IN=$(BUILD)/14_hold_shift.odb OUT=$(BUILD)/15_route_global.odb SDC=$(SDC) \
	  $(STAGE) 15_route_global "$(BUILD)/14_hold_shift.odb flow/route_global.tcl flow/routing.tcl $(SESSION)" \
	  $(OPENROAD) flow/route_global.tcl

# Hold at FF again on the global routes, with the margin that the difference
# between global-route and extracted parasitics called for in run route-1
route_hold: route_global
	@$(call hold_run,route_hold,15_route_global,15_route_hold,$(SDC),FF,$(ROUTE_HOLD_MARGIN))

# and in shift mode, where the AXI4-Lite inputs hold for no time
route_hold_shift: route_hold
	@$(call hold_run,route_hold,15_route_hold,15_route_hold_shift,constraints/shift.sdc,FF,5)

route: route_hold_shift
	@$(call run,route,15_route_hold_shift,16_route)

# Fill and the final views
final: route
	@$(call run,final,16_route,17_final)

gds: route_repair
	@PRODUCT=$(BUILD)/$(FINAL).gds $(STAGE) $(FINAL)_gds "$(BUILD)/$(FINAL).def flow/gds.sh" flow/gds.sh $(BUILD) $(FINAL)

# Hold repair on the routed database against extracted parasitics, at every
# corner in both modes, and after any repair a route of every signal wire with
# the clock wires kept; slew and capacitance are checked on the extracted
# wires at SS, TT and FF. Its database is the final one.
ROUTE_REPAIR := flow/route_repair.sh flow/route_repair.tcl flow/timing_session.tcl flow/route_repair_route.tcl flow/extract.tcl flow/clock_nets.tcl \
                flow/extract_session.tcl flow/icg_liberty.py flow/reroute.tcl flow/route_slew.tcl flow/routing.tcl flow/open.tcl \
                flow/settings.tcl

# Vt on the routed database (1 GHz grade): the cells of every path under
# VT_MARGIN ps at SS go to SLVT, then SLVT cells off the tree with slack to
# spare go back to LVT, on parasitics extracted in a session of their own.
# The routed repair then checks hold again.
VT_MARGIN := 20
VT_IN     := $(BUILD)/17_final.odb
VT_SPEF   := $(BUILD)/17_vt.spef
vt: final
	@$(STAGE) 17_vt "$(VT_IN) flow/vt.tcl flow/extract_session.tcl flow/extract.tcl flow/timing_session.tcl flow/icg_liberty.py flow/routing.tcl flow/settings.tcl $(SDC_FILES)" \
	  sh -c 'IN=$(VT_IN) SPEF=$(VT_SPEF) $(OPENROAD) flow/extract_session.tcl && \
	    IN=$(VT_IN) OUT=$(BUILD)/17_vt.odb SDC=$(SDC) SPEF=$(VT_SPEF) CORNER=SS VT_MARGIN=$(VT_MARGIN) \
	    LIBERTY_DIR=$(BUILD)/liberty $(OPENROAD) flow/vt.tcl'

# The routed repair starts from the final database, or in the 1 GHz grade
# from the Vt stage's
REPAIR_IN := $(BUILD)/$(subst final,17_final,$(subst vt,17_vt,$(REPAIR_FROM))).odb
# In the 1 GHz grade the routed repair also keeps 5 ps of hold at FF and
# 10% of slew and capacitance (REPAIR_FLOORS, run repair-margin-1).
route_repair: $(REPAIR_FROM)
	@$(STAGE) 18_route_repair "$(REPAIR_IN) $(ROUTE_REPAIR) $(HELD_ROUND) $(SDC_FILES) constraints/shift.sdc" \
	  env $(REPAIR_FLOORS) flow/route_repair.sh $(REPAIR_IN) $(BUILD)/18_route_repair.odb $(SDC) constraints/shift.sdc

image: route_repair
	@klayout -zz -r scripts/image.py -rd def_file=$(BUILD)/$(FINAL).def -rd png=$(BUILD)/final.png

# Hand-off views
# GDS, abstract LEF, netlist, SPEF and Liberty at SS, TT and FF, and the SDC
# of each mode, one folder per revision. No flow target is a prerequisite,
# so a missing database stops the target instead of rebuilding the flow.
VIEWS        ?= build/views
VIEW_THREADS ?= 4
BASE_GDS     ?= $(basename $(BASE_DB)).gds
ECO_DB       ?= $(ECO_BUILD)/io_eco.odb
ECO_GDS      ?= $(ECO_BUILD)/io_eco.gds
hand_off = DB=$(1) GDS=$(2) FUNC_SDC=$(3) SHIFT_SDC=$(4) OUT=$(VIEWS)/$(5) PERIOD_PS=$(6) THREADS=$(VIEW_THREADS) scripts/views.sh

.PHONY: views views-base views-eco views-base-1g views-eco-1g

# In the 1 GHz grade each revision also gets the grade's views, beside
# the 850 MHz ones of the same database
ifeq ($(GRADE),1g)
views: views-base views-eco views-base-1g views-eco-1g
else
views: views-base views-eco
endif

views-base:
	@$(call hand_off,$(BASE_DB),$(BASE_GDS),constraints/func.sdc,constraints/shift.sdc,base,1176)

views-eco:
	@$(call hand_off,$(ECO_DB),$(ECO_GDS),constraints/eco_func.sdc,constraints/eco_shift.sdc,eco,1176)

views-base-1g:
	@$(call hand_off,$(BASE_DB),$(BASE_GDS),constraints/func_1g.sdc,constraints/shift.sdc,base_1g,1000)

views-eco-1g:
	@$(call hand_off,$(ECO_DB),$(ECO_GDS),constraints/eco_func_1g.sdc,constraints/eco_shift.sdc,eco_1g,1000)

# I/O ECO revision
# Its routing rounds route only the changed nets (ECO_ROUTE_ROUND=held), in
# a scratch session where every other wire is held as a special wire, so
# that the frozen tree's wires and their neighbours stay as the base left
# them (run eco-held-1). ECO_ROUTE_ROUND=full routes every signal wire
# again around the kept clock wires, as release 1.1 did.
ECO_ROUTE_ROUND ?= held
HELD_ROUND := flow/reroute_held.tcl flow/held_route.py flow/held_check.tcl

# The output stream moves to the north edge and both streams get their new
# budgets, on the base's final routed database, which BASE_DB names.
ECO_BUILD ?= build/eco
BASE_DB   := $(FINAL_DB)
ECO_SDC   := $(ECO_FUNC_SDC)
ECO_STAGE := flow/stage.sh $(ECO_BUILD)

.PHONY: io_eco_pins io_eco io_eco_gds check-eco-changes signoff-eco check-eco

io_eco_pins: route_repair
	@IN=$(BASE_DB) OUT=$(ECO_BUILD)/io_eco_pins.odb SDC=$(ECO_SDC) $(ECO_STAGE) io_eco_pins \
	  "$(BASE_DB) flow/io_eco.tcl flow/reroute.tcl $(HELD_ROUND) flow/clock_nets.tcl flow/routing.tcl flow/open.tcl flow/settings.tcl $(ECO_SDC_FILES)" \
	  env ROUTE_ROUND=$(ECO_ROUTE_ROUND) $(OPENROAD) flow/io_eco.tcl

# Hold repair of the ECO's routed database, as in the base's route_repair,
# with the ECO's routing round
io_eco: io_eco_pins
	@$(ECO_STAGE) io_eco "$(ECO_BUILD)/io_eco_pins.odb $(ROUTE_REPAIR) $(HELD_ROUND) $(ECO_SDC_FILES) constraints/eco_shift.sdc constraints/shift.sdc" \
	  env ROUTE_ROUND=$(ECO_ROUTE_ROUND) $(REPAIR_FLOORS) flow/route_repair.sh $(ECO_BUILD)/io_eco_pins.odb $(ECO_BUILD)/io_eco.odb $(ECO_FUNC_SDC) constraints/eco_shift.sdc

io_eco_gds: io_eco
	@PRODUCT=$(ECO_BUILD)/io_eco.gds $(ECO_STAGE) io_eco_gds "$(ECO_BUILD)/io_eco.def flow/gds.sh" \
	  flow/gds.sh $(ECO_BUILD) io_eco

# Standard cells added, removed, resized or moved, at most 4% of the base's
check-eco-changes:
	@BASE=$(BASE_DB) ECO=$(ECO_BUILD)/io_eco.odb openroad -no_init -threads $(THREADS) -exit scripts/eco_changes.tcl

# Whole sign-off of the ECO against its base, then the cell-change check
signoff-eco: io_eco_gds
	@status=0; pids=; \
	for config in $(ECO_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -D flow=$(BUILD) -D base=$(BASE_DB) -D eco=$(ECO_BUILD) \
	    -j $(SIGNOFF_JOBS) --out build/signoff/$$config >build/signoff_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(ECO_CONFIGS); do cat build/signoff_$$config.log; done; \
	$(MAKE) --no-print-directory check-eco-changes || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# Reference model and its generated cases
model:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The bench on the RTL, with coverage and mutants (the README's test command)
test:
	signoff run signoff/ansd.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/test

# Constraints and taps on the placed database, every mode and corner
early: place
	signoff run signoff/ansd.toml --early $(BUILD)/10_stitch.odb -j $(THREADS) --out build/signoff/early

# Floorplan and scan targets on the placed database
check-floorplan: place
	@FLOORPLAN=$(BUILD)/2_floorplan.odb PLACED=$(BUILD)/10_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

# Whole sign-off of both revisions from their GDS, then the own checks.
# Every check runs, and the target fails if any of them fails. The ECO
# revision is built while the base revision is signed off, with the base's
# sign-off on fewer jobs so that the two together keep within the cores.
# SIGNOFF_FLAGS=--release applies the release bars to both sign-off runs
# (nothing may be open), as the release run does.
SIGNOFF_FLAGS ?=
signoff: gds
	@status=0; mkdir -p build; pids=; \
	$(MAKE) --no-print-directory io_eco_gds >build/io_eco_gds.log 2>&1 & eco=$$!; \
	for config in $(BASE_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) -D flow=$(BUILD) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$config >build/signoff_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(BASE_CONFIGS); do cat build/signoff_$$config.log; done; \
	for check in check-floorplan check-reset check-routed check-clock cell-report; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FINAL_DB) SCAN_REPORT=$(BUILD)/12_restitch.rpt || status=1; \
	wait $$eco || { tail -n 30 build/io_eco_gds.log; echo "signoff: the ECO revision's build failed, see build/io_eco_gds.log"; status=1; }; \
	cat build/io_eco_gds.log; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	exit $$status

# Scan shift simulation through every chain. CI shifts the stitched
# placement database; make signoff shifts the final routed one, whose chains
# were ordered again after the clock tree.
SCAN_DB     ?= $(BUILD)/10_stitch.odb
SCAN_REPORT ?= $(BUILD)/10_stitch.rpt
.PHONY: check-scan
check-scan:
	@test -f $(SCAN_DB) || { echo "check-scan: $(SCAN_DB) is missing"; exit 1; }
	@BUILD=$(BUILD) DB=$(SCAN_DB) REPORT=$(SCAN_REPORT) scripts/scan_shift.sh

# Four-state reset simulation of ansd_top from power-up
.PHONY: check-reset
check-reset:
	tests/reset_x/run.sh

# Cell mix, keep-out, routing layers and fill of the final database
.PHONY: check-routed
check-routed:
	@test -f $(FINAL_DB) || { echo "check-routed: $(FINAL_DB) is missing"; exit 1; }
	@ROUTED=$(FINAL_DB) openroad -no_init -threads $(THREADS) -exit scripts/check_routed.tcl

# Placed cells by origin: logic, hold buffers, tree, port and repair cells
.PHONY: cell-report
cell-report:
	@DB=$(FINAL_DB) openroad -no_init -threads $(THREADS) -exit scripts/cell_report.tcl

# Skew, insertion delay and macro clock lead at SS, TT and FF
CLOCK_OUT       ?= build/check_clock
CLOCK_REFERENCE ?=
.PHONY: check-clock
check-clock:
	@DB=$(FINAL_DB) OUT=$(CLOCK_OUT) REFERENCE=$(CLOCK_REFERENCE) scripts/check_clock.sh

# Macros, supply wires and block pins of the ECO against the base's: only
# the output stream moves, to the north edge in the east edge's order
.PHONY: check-eco-frozen
check-eco-frozen:
	@BASE=$(BASE_DB) ECO=$(ECO_BUILD)/io_eco.odb openroad -no_init -exit scripts/check_eco_frozen.tcl

# The own checks of the ECO revision: routed, clock and scan shift on its
# final database, and what the change order freezes. Its tree is frozen, so
# its clock figures must equal the base's (build/check_clock, from make
# check-clock) within 2 ps.
.PHONY: check-eco
check-eco:
	@status=0; \
	$(MAKE) --no-print-directory check-routed FINAL_DB=$(ECO_BUILD)/io_eco.odb || status=1; \
	$(MAKE) --no-print-directory check-clock FINAL_DB=$(ECO_BUILD)/io_eco.odb CLOCK_OUT=build/check_clock_eco \
	  CLOCK_REFERENCE=build/check_clock/summary.txt || status=1; \
	$(MAKE) --no-print-directory cell-report FINAL_DB=$(ECO_BUILD)/io_eco.odb || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(ECO_BUILD)/io_eco.odb SCAN_REPORT=$(BUILD)/12_restitch.rpt || status=1; \
	$(MAKE) --no-print-directory check-eco-frozen || status=1; \
	exit $$status
