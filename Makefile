# Implementation flow of the suppressor: the lane partition, then the top
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
THREADS ?= 4

include flow/lane/sources.mk
include flow/suppressor/sources.mk

.PHONY: all synth floorplan place views check-floorplan FORCE
all: place check-floorplan

synth: lane-synth suppressor-synth
floorplan: lane-floorplan suppressor-floorplan
place: lane-place suppressor-place
views: lane-views

# A stamp holds the hashes of a stage's inputs, and any settings given as
# its argument, and is rewritten only when one of them changes, so a stage
# reruns on new content, never on a touch.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD stage: $(call openroad_stage,LEVEL,SCRIPT,LOG)
define openroad_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	cd build/$(1) && PROJECT_DIR=$(PROJECT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	  $(TIME) -o logs/$(3).time $(OPENROAD) -exit -no_init -threads $(THREADS) -log logs/$(3).log \
	  $(PROJECT_DIR)/flow/$(1)/$(2) > logs/$(3).out 2>&1 || { tail -5 logs/$(3).out; exit 1; }
	@echo "$(1) $(3): $$(cat build/$(1)/logs/$(3).time)"
endef
TIME = /usr/bin/time -f "%e s, %M kB"

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       YOSYS_EXE=$$(command -v $(YOSYS)) OPENROAD_EXE=$$(command -v $(OPENROAD))

# ---------------------------------------------------------------------------
# Lane partition
# ---------------------------------------------------------------------------
LANE := build/lane
LANE_SDC ?= flow/lane/constraints_func.sdc
# Top-level parameters of the lane for synthesis, as ORFS's VERILOG_TOP_PARAMS
# (for example LANE_PARAMS="TAPS 5"); the RTL's defaults when empty
LANE_PARAMS ?=
LANE_ORFS := $(LANE)/orfs/results/ihp-sg13g2/lane/base
LANE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-route lane-eco lane-final lane-views
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-gpl: $(LANE)/3_1_place_gp.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-grt: $(LANE)/5_1_grt.odb
lane-route: $(LANE)/5_route.odb
lane-eco: $(LANE)/5_7_eco.odb
lane-final: $(LANE)/6_final.gds
lane-views: $(LANE)/lane.lef $(foreach c,$(LANE_CORNERS),$(LANE)/lane_$(c).lib)

$(LANE)/stamps/synth: $(LANE_SOURCES) flow/synth.tcl flow/lane/config.mk flow/lane/sources.mk FORCE
	$(call stamp,$(LANE_PARAMS))

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	rm -f $(LANE_ORFS)/1_1_yosys_canonicalize.rtlil
	mkdir -p $(LANE)/logs
	$(TIME) -o $(LANE)/logs/1_synth.time \
	  $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/lane/config.mk WORK_HOME=$(PROJECT_DIR)/$(LANE)/orfs \
	  SDC_FILE=$(PROJECT_DIR)/$(LANE_SDC) LANE_SOURCES="$(LANE_SOURCES)" VERILOG_TOP_PARAMS="$(LANE_PARAMS)" \
	  do-yosys-canonicalize do-yosys > $(LANE)/logs/1_synth.out 2>&1 || { tail -5 $(LANE)/logs/1_synth.out; exit 1; }
	cp $(LANE_ORFS)/1_2_yosys.v $@
	cp $(LANE)/orfs/reports/ihp-sg13g2/lane/base/synth_stat.txt $(LANE)/1_synth_stat.txt
	@echo "lane 1_synth: $$(cat $(LANE)/logs/1_synth.time)"

# The constraints reach the stages apart from synthesis, whose clock
# target is set in config.mk
$(LANE)/stamps/sdc: $(LANE_SDC) FORCE
	$(stamp)

$(LANE)/1_synth.sdc: $(LANE)/stamps/sdc
	cp $(LANE_SDC) $@

$(LANE)/stamps/floorplan: $(LANE)/1_synth.v $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/floorplan.tcl FORCE
	$(stamp)

$(LANE)/2_1_floorplan.odb: $(LANE)/stamps/floorplan
	$(call openroad_stage,lane,floorplan.tcl,2_1_floorplan)

$(LANE)/stamps/scan: $(LANE)/2_1_floorplan.odb flow/lane/setup.tcl flow/lane/scan.tcl FORCE
	$(stamp)

$(LANE)/2_2_scan.odb: $(LANE)/stamps/scan
	$(call openroad_stage,lane,scan.tcl,2_2_scan)

$(LANE)/stamps/pdn: $(LANE)/2_2_scan.odb flow/lane/setup.tcl flow/lane/pdn.tcl FORCE
	$(stamp)

$(LANE)/2_floorplan.odb: $(LANE)/stamps/pdn
	$(call openroad_stage,lane,pdn.tcl,2_3_pdn)

$(LANE)/stamps/global_place: $(LANE)/2_floorplan.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl \
	  flow/lane/global_place.tcl FORCE
	$(stamp)

$(LANE)/3_1_place_gp.odb: $(LANE)/stamps/global_place
	$(call openroad_stage,lane,global_place.tcl,3_1_place_gp)

$(LANE)/stamps/place: $(LANE)/3_1_place_gp.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/place.tcl \
	  flow/scan_stitch.tcl FORCE
	$(stamp)

$(LANE)/3_place.odb: $(LANE)/stamps/place
	$(call openroad_stage,lane,place.tcl,3_place)

$(LANE)/stamps/cts: $(LANE)/3_place.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/cts.tcl FORCE
	$(stamp)

$(LANE)/4_cts.odb: $(LANE)/stamps/cts
	$(call openroad_stage,lane,cts.tcl,4_cts)

$(LANE)/stamps/global_route: $(LANE)/4_cts.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/global_route.tcl FORCE
	$(stamp)

$(LANE)/5_1_grt.odb: $(LANE)/stamps/global_route
	$(call openroad_stage,lane,global_route.tcl,5_1_grt)

$(LANE)/stamps/global_route_repair: $(LANE)/5_1_grt.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl \
	  flow/lane/global_route_repair.tcl FORCE
	$(stamp)

$(LANE)/5_2_grt.odb: $(LANE)/stamps/global_route_repair
	$(call openroad_stage,lane,global_route_repair.tcl,5_2_grt)

$(LANE)/stamps/route: $(LANE)/5_2_grt.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/route.tcl FORCE
	$(stamp)

$(LANE)/5_route.odb: $(LANE)/stamps/route
	$(call openroad_stage,lane,route.tcl,5_route)

# Post-route ECO on extracted parasitics: sizing, hold cells ahead of the
# SRAM inputs' drivers, port buffers, with every other cell locked and
# only the changed nets routed again (runs/lane_eco.rst)
$(LANE)/stamps/eco_extract: $(LANE)/5_route.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/eco_extract.tcl \
	  flow/eco_common.tcl FORCE
	$(stamp)

$(LANE)/reports/eco_before_slow.spef: $(LANE)/stamps/eco_extract
	$(call openroad_stage,lane,eco_extract.tcl,5_3_extract)

$(LANE)/stamps/eco: $(LANE)/5_route.odb $(LANE)/reports/eco_before_slow.spef $(LANE)/1_synth.sdc flow/lane/setup.tcl \
	  flow/lane/eco.tcl flow/eco_common.tcl FORCE
	$(stamp)

$(LANE)/5_3_eco.odb: $(LANE)/stamps/eco
	$(call openroad_stage,lane,eco.tcl,5_3_eco,ECO_LOG=logs/5_3_eco.log)

# Second round on the first round's extraction: the endpoints that it left
# (runs/lane_eco.rst)
$(LANE)/reports/eco_after_slow.spef $(LANE)/reports/eco_after_fast.spef: $(LANE)/5_3_eco.odb ;

$(LANE)/stamps/eco2: $(LANE)/5_3_eco.odb $(LANE)/reports/eco_after_slow.spef $(LANE)/reports/eco_after_fast.spef \
	  $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/eco2.tcl flow/eco_common.tcl FORCE
	$(stamp)

$(LANE)/5_4_eco.odb: $(LANE)/stamps/eco2
	$(call openroad_stage,lane,eco2.tcl,5_4_eco,ECO_LOG=logs/5_4_eco.log)

# Third round: leaf clock buffers far from their registers move to the
# middle of their loads
$(LANE)/reports/eco2_after_slow.spef $(LANE)/reports/eco2_after_fast.spef: $(LANE)/5_4_eco.odb ;

$(LANE)/stamps/eco3: $(LANE)/5_4_eco.odb $(LANE)/reports/eco2_after_slow.spef $(LANE)/reports/eco2_after_fast.spef \
	  $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/eco3.tcl flow/eco_common.tcl FORCE
	$(stamp)

$(LANE)/5_5_eco.odb: $(LANE)/stamps/eco3
	$(call openroad_stage,lane,eco3.tcl,5_5_eco,ECO_LOG=logs/5_5_eco.log)

# Fourth round: hold after the third round's clock moves
$(LANE)/reports/eco3_after_slow.spef $(LANE)/reports/eco3_after_fast.spef: $(LANE)/5_5_eco.odb ;

$(LANE)/stamps/eco4: $(LANE)/5_5_eco.odb $(LANE)/reports/eco3_after_slow.spef $(LANE)/reports/eco3_after_fast.spef \
	  $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/eco4.tcl flow/eco_common.tcl FORCE
	$(stamp)

$(LANE)/5_6_eco.odb: $(LANE)/stamps/eco4
	$(call openroad_stage,lane,eco4.tcl,5_6_eco,ECO_LOG=logs/5_6_eco.log)

# Fifth round: removal from rst_n in shift mode, which the rounds before do
# not time
$(LANE)/reports/eco4_after_slow.spef $(LANE)/reports/eco4_after_fast.spef: $(LANE)/5_6_eco.odb ;

$(LANE)/stamps/eco5: $(LANE)/5_6_eco.odb $(LANE)/reports/eco4_after_slow.spef $(LANE)/reports/eco4_after_fast.spef \
	  flow/lane/constraints_shift.sdc flow/lane/setup.tcl flow/lane/eco5.tcl flow/eco_common.tcl FORCE
	$(stamp)

$(LANE)/5_7_eco.odb: $(LANE)/stamps/eco5
	$(call openroad_stage,lane,eco5.tcl,5_7_eco,ECO_LOG=logs/5_7_eco.log)

$(LANE)/stamps/final: $(LANE)/5_7_eco.odb $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/final.tcl FORCE
	$(stamp)

$(LANE)/6_final.odb: $(LANE)/stamps/final
	$(call openroad_stage,lane,final.tcl,6_final)

# GDS: the stock KLayout merge of the routed DEF with the cells' and the
# SRAM's layouts, run from ORFS's results folder, where its layer file
# finds the LEFs.
$(LANE)/6_final.gds: $(LANE)/6_final.odb
	mkdir -p $(LANE_ORFS) $(LANE)/orfs/logs/ihp-sg13g2/lane/base
	cp $(LANE)/6_final.def $(LANE_ORFS)/6_final.def
	$(TIME) -o $(LANE)/logs/6_gds.time \
	  $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/lane/config.mk WORK_HOME=$(PROJECT_DIR)/$(LANE)/orfs \
	  LANE_SOURCES="$(LANE_SOURCES)" ADDITIONAL_GDS=$(PLATFORM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
	  do-gds > $(LANE)/logs/6_gds.out 2>&1 || { tail -5 $(LANE)/logs/6_gds.out; exit 1; }
	cp $(LANE_ORFS)/6_final.gds $@
	@echo "lane 6_gds: $$(cat $(LANE)/logs/6_gds.time)"

# The top's views of the lane come from its routed database. With
# LANE_VIEW_SOURCE=5_1_grt.odb or 4_cts.odb they come from an earlier
# stage with its tree, and with 3_place.odb with an ideal clock, so that
# the top can go ahead while the lane is routed.
LANE_VIEW_SOURCE ?= 6_final.odb
$(LANE)/stamps/views: $(LANE)/$(LANE_VIEW_SOURCE) $(LANE)/1_synth.sdc flow/lane/setup.tcl flow/lane/views.tcl \
	  flow/lane/abstract.tcl FORCE
	$(call stamp,$(LANE_VIEW_SOURCE))

$(LANE)/lane.lef: $(LANE)/stamps/views
	$(call openroad_stage,lane,abstract.tcl,7_abstract,VIEW_SOURCE=$(LANE_VIEW_SOURCE))

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
$(LANE)/lane_%.lib: $(LANE)/stamps/views
	$(call openroad_stage,lane,views.tcl,7_view_$*,VIEW_CORNER=$* VIEW_SOURCE=$(LANE_VIEW_SOURCE))

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------
TOP := build/suppressor
SUPPRESSOR_SDC ?= flow/suppressor/constraints_func.sdc
FRONTEND_VIEWS ?= views/frontend
TOP_ORFS := $(TOP)/orfs/results/ihp-sg13g2/suppressor/base
BLACK_BOX_VIEWS = $(LANE)/lane.lef $(LANE)/lane_slow_1p08V_125C.lib $(LANE)/lane_fast_1p32V_m40C.lib \
                  $(FRONTEND_VIEWS)/frontend.lef \
                  $(FRONTEND_VIEWS)/frontend_slow_1p08V_125C.lib $(FRONTEND_VIEWS)/frontend_fast_1p32V_m40C.lib

.PHONY: suppressor-synth suppressor-floorplan suppressor-place suppressor-cts suppressor-grt suppressor-route suppressor-eco \
        suppressor-final
suppressor-synth: $(TOP)/1_synth.v
suppressor-floorplan: $(TOP)/2_floorplan.odb
suppressor-place: $(TOP)/3_place.odb
suppressor-cts: $(TOP)/4_cts.odb
suppressor-grt: $(TOP)/5_1_grt.odb
suppressor-route: $(TOP)/5_route.odb
suppressor-eco: $(TOP)/5_8_eco.odb
suppressor-final: $(TOP)/6_final.gds

$(TOP)/stamps/synth: $(SUPPRESSOR_SOURCES) flow/synth.tcl flow/suppressor/config.mk flow/suppressor/sources.mk \
	  $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	rm -f $(TOP_ORFS)/1_1_yosys_canonicalize.rtlil
	mkdir -p $(TOP)/logs
	$(TIME) -o $(TOP)/logs/1_synth.time \
	  $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/suppressor/config.mk WORK_HOME=$(PROJECT_DIR)/$(TOP)/orfs \
	  SDC_FILE=$(PROJECT_DIR)/$(SUPPRESSOR_SDC) SUPPRESSOR_SOURCES="$(SUPPRESSOR_SOURCES)" \
	  FRONTEND_VIEWS=$(abspath $(FRONTEND_VIEWS)) LANE_VIEWS=$(PROJECT_DIR)/$(LANE) \
	  do-yosys-canonicalize do-yosys > $(TOP)/logs/1_synth.out 2>&1 || { tail -5 $(TOP)/logs/1_synth.out; exit 1; }
	cp $(TOP_ORFS)/1_2_yosys.v $@
	cp $(TOP)/orfs/reports/ihp-sg13g2/suppressor/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	@echo "suppressor 1_synth: $$(cat $(TOP)/logs/1_synth.time)"

$(TOP)/stamps/sdc: $(SUPPRESSOR_SDC) FORCE
	$(stamp)

$(TOP)/1_synth.sdc: $(TOP)/stamps/sdc
	cp $(SUPPRESSOR_SDC) $@

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP)/1_synth.sdc $(BLACK_BOX_VIEWS) \
	  flow/suppressor/setup.tcl flow/suppressor/floorplan.tcl FORCE
	$(stamp)

$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/floorplan
	$(call openroad_stage,suppressor,floorplan.tcl,2_1_floorplan)

$(TOP)/stamps/scan: $(TOP)/2_1_floorplan.odb flow/suppressor/setup.tcl flow/suppressor/scan.tcl FORCE
	$(stamp)

$(TOP)/2_2_scan.odb: $(TOP)/stamps/scan
	$(call openroad_stage,suppressor,scan.tcl,2_2_scan)

$(TOP)/stamps/pdn: $(TOP)/2_2_scan.odb flow/suppressor/setup.tcl flow/suppressor/pdn.tcl FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/pdn
	$(call openroad_stage,suppressor,pdn.tcl,2_3_pdn)

$(TOP)/stamps/place: $(TOP)/2_floorplan.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/place.tcl \
	  flow/scan_stitch.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call openroad_stage,suppressor,place.tcl,3_place)

$(TOP)/stamps/cts: $(TOP)/3_place.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/cts.tcl \
	  flow/suppressor/clock_trunk.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call openroad_stage,suppressor,cts.tcl,4_cts)

$(TOP)/stamps/global_route: $(TOP)/4_cts.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl \
	  flow/suppressor/global_route.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_1_grt.odb: $(TOP)/stamps/global_route
	$(call openroad_stage,suppressor,global_route.tcl,5_1_grt)

$(TOP)/stamps/route: $(TOP)/5_1_grt.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/route.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(call openroad_stage,suppressor,route.tcl,5_route)

# Post-route ECO on extracted parasitics
$(TOP)/stamps/eco: $(TOP)/5_route.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/eco.tcl \
	  flow/eco_common.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	$(call openroad_stage,suppressor,eco.tcl,5_3_eco,ECO_ROUND=1)

$(TOP)/stamps/eco2: $(TOP)/5_3_eco.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/eco.tcl \
	  flow/eco_common.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_4_eco.odb: $(TOP)/stamps/eco2
	$(call openroad_stage,suppressor,eco.tcl,5_4_eco,ECO_ROUND=2)

# Third round: nets that still break an antenna rule get repeaters, and
# buffers near their capacitance limit the next size up
$(TOP)/stamps/eco3: $(TOP)/5_4_eco.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/eco3.tcl \
	  flow/eco_common.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_5_eco.odb: $(TOP)/stamps/eco3
	$(call openroad_stage,suppressor,eco3.tcl,5_5_eco)

# Fourth round: nets left shorted by the third round's router get new
# routes, with a blockage over each short while they are routed
$(TOP)/stamps/eco4: $(TOP)/5_5_eco.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/eco4.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_6_eco.odb: $(TOP)/stamps/eco4
	$(call openroad_stage,suppressor,eco4.tcl,5_6_eco)

# Fifth round: gates still over the antenna rule get a repeater, buffers
# over their capacitance limit the next size up, and only the changed nets
# are routed again (runs/lane_eco.rst)
$(TOP)/reports/eco_after3_slow.spef $(TOP)/reports/eco_after3_fast.spef: $(TOP)/5_5_eco.odb ;

$(TOP)/stamps/eco5: $(TOP)/5_6_eco.odb $(TOP)/reports/eco_after3_slow.spef $(TOP)/reports/eco_after3_fast.spef \
	  $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/eco5.tcl \
	  flow/eco_common.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_7_eco.odb: $(TOP)/stamps/eco5
	$(call openroad_stage,suppressor,eco5.tcl,5_7_eco,ECO_LOG=logs/5_7_eco.log)

# Sixth round: hold as flat timing reads it. The fifth round's netlist and
# extraction, with the lane's netlist and the extraction that its fast view
# was written from, give the endpoints under FLAT_HOLD_MARGIN at fast in
# each mode (scripts/flat_hold_list.tcl); eco6.tcl repairs those in the top
$(LANE)/6_final.v: $(LANE)/6_final.odb ;
$(LANE)/lane_fast_1p32V_m40C.spef: $(LANE)/lane_fast_1p32V_m40C.lib ;
$(TOP)/reports/eco_after5_slow.spef $(TOP)/reports/eco_after5_fast.spef: $(TOP)/5_7_eco.odb ;

$(TOP)/stamps/netlist5: $(TOP)/5_7_eco.odb flow/suppressor/netlist.tcl FORCE
	$(stamp)

$(TOP)/5_7_eco.v: $(TOP)/stamps/netlist5
	$(call openroad_stage,suppressor,netlist.tcl,5_7_netlist,NETLIST_STAGE=5_7_eco)

FLAT_HOLD_MARGIN := 0.03
$(TOP)/stamps/flat_hold5: $(TOP)/5_7_eco.v $(TOP)/reports/eco_after5_fast.spef $(LANE)/6_final.v \
	  $(LANE)/lane_fast_1p32V_m40C.spef $(FRONTEND_VIEWS)/frontend_fast_1p32V_m40C.lib \
	  flow/suppressor/constraints_func.sdc flow/suppressor/constraints_shift.sdc \
	  scripts/flat_hold_list.tcl scripts/flat_timing.tcl FORCE
	$(call stamp,$(FLAT_HOLD_MARGIN))

$(TOP)/reports/flat_hold_after5_shift.txt: $(TOP)/reports/flat_hold_after5_func.txt ;
$(TOP)/reports/flat_hold_after5_func.txt: $(TOP)/stamps/flat_hold5
	for mode in func shift; do \
	  env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_FRONTEND_VIEWS=$(abspath $(FRONTEND_VIEWS)) \
	    FLAT_TOP_NETLIST=$(PROJECT_DIR)/$(TOP)/5_7_eco.v FLAT_LANE_NETLIST=$(PROJECT_DIR)/$(LANE)/6_final.v \
	    FLAT_TOP_SPEF=$(PROJECT_DIR)/$(TOP)/reports/eco_after5_fast.spef \
	    FLAT_LANE_SPEF=$(PROJECT_DIR)/$(LANE)/lane_fast_1p32V_m40C.spef \
	    FLAT_REPORTS=$(PROJECT_DIR)/$(TOP)/reports FLAT_MODE=$$mode FLAT_CORNER=fast \
	    FLAT_SDC=$(PROJECT_DIR)/flow/suppressor/constraints_$$mode.sdc \
	    FLAT_HOLD_MARGIN=$(FLAT_HOLD_MARGIN) FLAT_HOLD_LIST=$(PROJECT_DIR)/$(TOP)/reports/flat_hold_after5_$$mode.txt.new \
	    sta -no_init -exit -threads $(THREADS) $(PROJECT_DIR)/scripts/flat_hold_list.tcl \
	    > $(TOP)/logs/5_8_flat_hold_$$mode.log 2>&1 || { tail -5 $(TOP)/logs/5_8_flat_hold_$$mode.log; exit 1; }; \
	  grep -q "^FLAT HOLD LIST:" $(TOP)/logs/5_8_flat_hold_$$mode.log || { tail -5 $(TOP)/logs/5_8_flat_hold_$$mode.log; exit 1; }; \
	done
	mv $(TOP)/reports/flat_hold_after5_shift.txt.new $(TOP)/reports/flat_hold_after5_shift.txt
	mv $(TOP)/reports/flat_hold_after5_func.txt.new $(TOP)/reports/flat_hold_after5_func.txt

$(TOP)/stamps/eco6: $(TOP)/5_7_eco.odb $(TOP)/reports/eco_after5_slow.spef $(TOP)/reports/eco_after5_fast.spef \
	  $(TOP)/reports/flat_hold_after5_func.txt $(TOP)/reports/flat_hold_after5_shift.txt \
	  $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/eco6.tcl \
	  flow/eco_common.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/5_8_eco.odb: $(TOP)/stamps/eco6
	$(call openroad_stage,suppressor,eco6.tcl,5_8_eco,ECO_LOG=logs/5_8_eco.log)

# Rounds 7 to 9 (flow/suppressor/eco7.tcl, eco8.tcl, eco9.tcl) name cells,
# nets and places of the layout of commit f722c61 and run at that commit:
# diodes and repeaters from the stricter antenna deck's marks on that
# layout, the trunk of clk rebuilt by hand, and setup on one path that the
# new trunk cost. The tree stage now builds the trunk itself
# (flow/suppressor/clock_trunk.tcl), and the chain ends with round 6.

$(TOP)/stamps/final: $(TOP)/5_8_eco.odb $(TOP)/1_synth.sdc flow/suppressor/setup.tcl flow/suppressor/final.tcl $(BLACK_BOX_VIEWS) FORCE
	$(stamp)

$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(call openroad_stage,suppressor,final.tcl,6_final)

# GDS: the stock KLayout merge with the lane's GDS and the frontend's
# placeholder
FRONTEND_GDS := build/frontend/frontend.gds
$(FRONTEND_GDS): views/frontend/draw_gds.py views/frontend/make_views.py
	$${PYTHON_EXE:-python3} views/frontend/draw_gds.py $@

# The frontend's views again from their generator, which sign-off compares
# with the committed ones
.PHONY: frontend-views
frontend-views: build/frontend/frontend.lef
build/frontend/frontend.lef: views/frontend/make_views.py
	$${PYTHON_EXE:-python3} views/frontend/make_views.py build/frontend

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(LANE)/6_final.gds $(FRONTEND_GDS)
	mkdir -p $(TOP_ORFS) $(TOP)/orfs/logs/ihp-sg13g2/suppressor/base
	cp $(TOP)/6_final.def $(TOP_ORFS)/6_final.def
	$(TIME) -o $(TOP)/logs/6_gds.time \
	  $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/suppressor/config.mk WORK_HOME=$(PROJECT_DIR)/$(TOP)/orfs \
	  SUPPRESSOR_SOURCES="$(SUPPRESSOR_SOURCES)" FRONTEND_VIEWS=$(abspath $(FRONTEND_VIEWS)) \
	  LANE_VIEWS=$(PROJECT_DIR)/$(LANE) \
	  ADDITIONAL_GDS="$(PROJECT_DIR)/$(LANE)/6_final.gds $(PROJECT_DIR)/$(FRONTEND_GDS)" \
	  do-gds > $(TOP)/logs/6_gds.out 2>&1 || { tail -5 $(TOP)/logs/6_gds.out; exit 1; }
	cp $(TOP_ORFS)/6_final.gds $@
	@echo "suppressor 6_gds: $$(cat $(TOP)/logs/6_gds.time)"

# ---------------------------------------------------------------------------
# Scan flush of the routed netlists
# ---------------------------------------------------------------------------
.PHONY: scan-flush scan-flush-lane scan-flush-suppressor
scan-flush: scan-flush-lane scan-flush-suppressor

scan-flush-lane: $(LANE)/6_final.odb
	$(PYTHON) scripts/scan_flush.py lane $(LANE)/6_final.v $(LANE)/scan_chains.txt \
	  --work $(LANE)/scan_flush --jobs $(THREADS)

scan-flush-suppressor: $(TOP)/6_final.odb $(LANE)/6_final.odb
	$(PYTHON) scripts/scan_flush.py suppressor $(TOP)/6_final.v $(TOP)/scan_chains.txt \
	  --lane-netlist $(LANE)/6_final.v --lane-chains $(LANE)/scan_chains.txt \
	  --work $(TOP)/scan_flush --jobs $(THREADS)

# ---------------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------------
check-floorplan: $(LANE)/3_place.odb $(TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py lane $(LANE)/3_place.def
	$(PYTHON) scripts/check_floorplan.py suppressor $(TOP)/3_place.def

.PHONY: clean-lane clean-suppressor
clean-lane:
	rm -rf $(LANE)
clean-suppressor:
	rm -rf $(TOP)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# make test: model self-test, the specification and bench checks of both
# levels, the lane through placement with its floorplan check, and early
# sign-off of the placed lane and of the top's synthesized netlist on the
# placed lane's views. Every
# step prints its run time and stops its stream when it fails. The steps
# run in four streams side by side, each a make of its own, since make -j
# would start the lane's flow only after the later steps: the top's
# mutants and the lane's, which take longest, the lane's flow with the
# early sign-off runs on it, and the model, the benches and the DRC
# stand-in's self-test.
SIGNOFF ?= signoff
CI_OUT := build/signoff-ci
CI_JOBS ?= 2
STEP = /usr/bin/time -f "$@: %e s"
CI_STREAMS := "test-mutants-suppressor" \
              "test-mutants-lane" \
              "test-floorplan-lane test-early-lane test-early-suppressor" \
              "test-model test-bench-lane test-bench-suppressor test-kit-drc"
CI_STEPS := $(subst ",,$(CI_STREAMS))

.PHONY: test $(CI_STEPS)
test:
	@start=$$(date +%s); pids=(); \
	for stream in $(CI_STREAMS); do \
	  $(MAKE) --no-print-directory $$stream LANE_VIEW_SOURCE=3_place.odb & pids+=($$!); \
	done; \
	status=0; \
	for pid in "$${pids[@]}"; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "make test failed"; exit 1; fi; \
	echo "make test passed in $$(( $$(date +%s) - start )) s"

test-model:
	$(STEP) $(PYTHON) -m pytest -q model/test_model.py

test-bench-lane:
	$(STEP) $(SIGNOFF) run signoff/lane.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/lane

test-bench-suppressor:
	$(STEP) $(SIGNOFF) run signoff/suppressor.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/suppressor

# Mutants run the whole bench many times; survivors stand in signoff/pending
test-mutants-lane:
	$(STEP) $(SIGNOFF) run signoff/lane.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/lane.mutants

test-mutants-suppressor:
	$(STEP) $(SIGNOFF) run signoff/suppressor.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/suppressor.mutants

test-floorplan-lane: $(LANE)/3_place.odb
	$(STEP) $(PYTHON) scripts/check_floorplan.py lane $(LANE)/3_place.def

test-early-lane: $(LANE)/3_place.odb
	$(STEP) $(SIGNOFF) run signoff/lane.toml --early $(LANE)/3_place.odb -j $(CI_JOBS) --out $(CI_OUT)/lane.early

test-early-suppressor: $(TOP)/1_synth.v lane-views
	$(STEP) $(SIGNOFF) run signoff/suppressor.toml --early $(TOP)/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/suppressor.early

# ---------------------------------------------------------------------------
# Own checks that signoff does not make
# ---------------------------------------------------------------------------
.PHONY: four-state
four-state:
	scripts/four_state.sh build/four_state

# The lag cases at every allowed TAPS, on copies of the RTL and the bench
.PHONY: taps-probe
taps-probe:
	$(PYTHON) scripts/taps_probe.py --out build/taps_probe --jobs $(THREADS)

# The kit's DRC decks over the top's GDS, the stand-in where signoff's drc
# group gives the top no verdict on this machine (signoff/pending, the
# 'tool:' row): the main deck's front-end rules, then the rest, then the
# extra rules, each in deep mode
KIT_DRC_OUT := build/kit_drc
.PHONY: kit-drc test-kit-drc
kit-drc: $(TOP)/6_final.gds
	status=0; \
	for deck in front back maximal; do \
	  $(PYTHON) scripts/kit_drc.py $(TOP)/6_final.gds --top suppressor --deck $$deck --threads $(THREADS) \
	    --out $(KIT_DRC_OUT)/$$deck || status=1; \
	done; \
	exit $$status

# The stand-in passes a clean layout and fails one with an Activ width, a
# Metal1 spacing and a Metal1 area violation, one in each part
test-kit-drc:
	$(STEP) sh -c '$(PYTHON) tests/cases/drc/make_cases.py $(KIT_DRC_OUT)/cases && \
	  for part in front:Act.a back:M1.b maximal:M1.d; do \
	    deck=$${part%%:*}; rule=$${part#*:}; \
	    $(PYTHON) scripts/kit_drc.py $(KIT_DRC_OUT)/cases/good.gds --top good --deck $$deck --threads 2 \
	      --out $(KIT_DRC_OUT)/cases/good_$$deck || exit 1; \
	    if $(PYTHON) scripts/kit_drc.py $(KIT_DRC_OUT)/cases/bad.gds --top bad --deck $$deck --threads 2 \
	      --out $(KIT_DRC_OUT)/cases/bad_$$deck; then echo "kit_drc.py passed a bad layout"; exit 1; fi; \
	    grep -q "^  $$rule: 1$$" $(KIT_DRC_OUT)/cases/bad_$$deck/summary.txt || exit 1; \
	  done'

# Flat timing, and clock insertion and skew, over both levels with the
# SPEFs that sign-off extracted
FLAT_OUT := build/flat
FLAT_INPUTS = --top-netlist $(TOP)/6_final.v --lane-netlist $(LANE)/6_final.v \
              --top-spef 'build/signoff/suppressor/parasitics/{corner_name}.spef' \
              --lane-spef 'build/signoff/lane/parasitics/{corner_name}.spef'
.PHONY: flat-timing clock-insertion
flat-timing: $(TOP)/6_final.odb $(LANE)/6_final.odb
	$(PYTHON) scripts/flat_timing.py timing $(FLAT_INPUTS) --out $(FLAT_OUT)/timing

clock-insertion: $(TOP)/6_final.odb $(LANE)/6_final.odb
	$(PYTHON) scripts/flat_timing.py insertion $(FLAT_INPUTS) --out $(FLAT_OUT)/insertion

# ---------------------------------------------------------------------------
# Whole sign-off: both levels to GDS, signoff on each, then our own checks.
# Every step runs, and the target fails if any of them failed.
# ---------------------------------------------------------------------------
.PHONY: signoff
signoff: lane-final lane-views suppressor-final frontend-views check-floorplan
	status=0; \
	$(SIGNOFF) run signoff/lane.toml -j $(CI_JOBS) --out build/signoff/lane || status=1; \
	$(SIGNOFF) run signoff/suppressor.toml -j $(CI_JOBS) --out build/signoff/suppressor || status=1; \
	for check in scan-flush four-state taps-probe flat-timing clock-insertion kit-drc; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
