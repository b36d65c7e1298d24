# Amesburyite-ANSD build

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
BUILD     ?= build/flow
RTL       ?= $(sort $(wildcard rtl/*.sv))
SDC       := constraints/func.sdc
export FLOW_HOME THREADS

ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ansd/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/ansd/base
ORFS_ARGS    := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
                VERILOG_FILES="$(abspath $(RTL))" \
                DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

STAGE    := flow/stage.sh $(BUILD)
OPENROAD := openroad -no_init -threads $(THREADS) -exit
SESSION  := flow/open.tcl flow/settings.tcl $(SDC)

# Each stage reads the database of the one before it and runs again only
# when the content of its inputs changes.
run = IN=$(BUILD)/$(2).odb OUT=$(BUILD)/$(3).odb SDC=$(SDC) \
      $(STAGE) $(3) "$(BUILD)/$(2).odb flow/$(1).tcl $(SESSION)" $(OPENROAD) flow/$(1).tcl

.PHONY: synth floorplan macros pins keepout taps pdn scan global_place stitch place repair \
        cts cts_repair hold route_global route final eco gds check-floorplan image clean test model model-check early signoff

# Synthesis
synth:
	@$(STAGE) 1_synth "$(RTL) flow/config.mk $(SDC)" sh -c '\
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

cts_repair: cts
	@$(call run,cts_repair,12_cts,13_cts_repair)

hold: cts_repair
	@$(call run,hold,13_cts_repair,14_hold)

# Routing
route_global: hold
	@$(call run,route_global,14_hold,15_route_global)

route: route_global
	@$(call run,route,15_route_global,16_route)

# Fill and the final views
final: route
	@$(call run,final,16_route,17_final)

gds: final
	@PRODUCT=$(BUILD)/17_final.gds $(STAGE) 17_final_gds "$(BUILD)/17_final.def flow/gds.sh" flow/gds.sh $(BUILD) 17_final

# Repair of the routed database against extracted parasitics. Its detailed
# route does not converge yet (run route-2), so it is not part of gds.
eco: final
	@$(call run,eco,17_final,18_eco)

image: final
	@klayout -zz -r scripts/image.py -rd def_file=$(BUILD)/17_final.def -rd png=$(BUILD)/final.png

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

# Whole sign-off from the GDS, then the own checks. Every check runs, and
# the target fails if any of them fails.
signoff: gds
	@status=0; \
	signoff run signoff/ansd.toml -j $(THREADS) --out build/signoff/ansd || status=1; \
	for check in check-floorplan check-scan check-reset check-routed check-clock; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Scan shift simulation of the stitched database
.PHONY: check-scan
check-scan:
	@test -f $(BUILD)/10_stitch.odb || { echo "check-scan: $(BUILD)/10_stitch.odb is missing, run make place first"; exit 1; }
	@BUILD=$(BUILD) scripts/scan_shift.sh

# Four-state reset simulation of ansd_top from power-up
.PHONY: check-reset
check-reset:
	tests/reset_x/run.sh

# Cell mix, keep-out, routing layers and fill of the final database
.PHONY: check-routed
check-routed:
	@test -f $(BUILD)/17_final.odb || { echo "check-routed: $(BUILD)/17_final.odb is missing, run make final first"; exit 1; }
	@ROUTED=$(BUILD)/17_final.odb openroad -no_init -threads $(THREADS) -exit scripts/check_routed.tcl

# Skew, insertion delay and macro clock lead at SS, TT and FF
.PHONY: check-clock
check-clock:
	@DB=$(BUILD)/17_final.odb OUT=build/check_clock scripts/check_clock.sh
