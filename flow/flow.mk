# ============================================================================
# flow.mk
# Synthesis, floorplan and placement of both levels
# ============================================================================

BUILD     ?= build
THREADS   ?= 8
FLOW      := $(abspath flow)
RTL_DIR   ?= $(abspath rtl)
RTL_FILES  = $(wildcard $(RTL_DIR)/*.sv)

# The partition's synthesis reads every file but elaborates only its own
# modules, so a change to a top-only module leaves its netlist alone.
TOP_ONLY_RTL   = $(addprefix $(RTL_DIR)/,sfb_top.sv sfb_evict_relay.sv sfb_evict_receiver.sv \
                   sfb_evict_arbiter.sv sfb_combining_buffer.sv sfb_l2_port.sv \
                   sfb_apb_registers.sv sfb_descriptor_copy.sv sfb_flush_control.sv \
                   sfb_sync.sv)
PARTITION_RTL  = $(filter-out $(TOP_ONLY_RTL),$(RTL_FILES))

# The platform's list is repeated, since a list on the command line replaces
# it. DFFHQx4 has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW)/$(1)/config.mk \
              WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
              RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS) \
              DONT_USE_CELLS="$(DONT_USE)"
ORFS_OUT  = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# A stage's closing check that fails stops the stage (FLOW_MISSES=stop) or
# is recorded in the stage's miss file while the flow goes on
# (FLOW_MISSES=record), as flow/scripts/flow_miss.tcl says. Arguments:
# level, stage's log name.
FLOW_MISSES ?= stop
MISS_ENV   = MISS_FILE=$(abspath $(BUILD))/$(1)/misses/$(2).txt FLOW_MISSES=$(FLOW_MISSES)

# One OpenROAD session per stage, logged beside its database. A stage that
# fails loses the target that started it, since a closing check fails
# after the outputs are written and a later make would take them as made.
STAGE     = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && rm -f $(BUILD)/$(1)/misses/$(3).txt && \
            LEVEL=$(1) FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(BUILD))/$(1) THREADS=$(THREADS) \
            $(call MISS_ENV,$(1),$(3)) $(4) \
            openroad -no_init -no_splash -exit -threads $(THREADS) \
              $(FLOW)/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
            || { rm -f $@; tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

# The register files have no layout, so their cells stay empty, also under
# the prefix that the partition's merged copy gives them
# (flow/scripts/gds_cell_refs.py); the stream counts any other empty cell as
# an error and fails. Arguments: design, DEF, cell GDS files, output,
# technology file, log.
STREAM    = GDS_ALLOW_EMPTY='(sfb_partition__)?fake.*' klayout -zz -rd design_name=$(1) \
              -rd in_def=$(abspath $(2)) -rd in_files="$(3)" \
              -rd seal_file= -rd layer_map= -rd out_file=$(abspath $(4)) \
              -rd tech_file=$(abspath $(5)) \
              -r $(FLOW_HOME)/util/def2stream.py > $(6) 2>&1 \
            || { rm -f $(4); tail -n 20 $(6); exit 1; }

# A constraint that matches nothing fails the stage.
MATCHED   = ! grep -E "^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(BUILD)/$(1)/logs/$(2).log

# A stage follows the content of its sources, not their dates: each source
# has a checksum file that is rewritten only when the checksum changes.
STAMPS  := $(abspath $(BUILD))/stamps
content  = $(addprefix $(STAMPS),$(addsuffix .sha,$(abspath $(1))))

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum /$* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

PARTITION_DIR := $(BUILD)/sfb_partition
TOP_DIR       := $(BUILD)/sfb_top

.PHONY: synth floorplan place synth-partition floorplan-partition place-partition \
        synth-top floorplan-top check-floorplan

synth:     synth-partition synth-top
floorplan: floorplan-partition floorplan-top
place:     place-partition

# ============================================================================
# Partition
# ============================================================================

synth-partition:     $(PARTITION_DIR)/1_synth.v
floorplan-partition: $(PARTITION_DIR)/2_pdn.odb
place-partition:     $(PARTITION_DIR)/reports/3_place_func.rpt $(PARTITION_DIR)/reports/3_place_shift.rpt

$(PARTITION_DIR)/1_synth.v: $(call content,$(PARTITION_RTL)) $(call content,$(FLOW)/sfb_partition/config.mk) \
                            $(call content,$(FLOW)/constraints/sfb_partition.func.sdc)
	rm -rf $(PARTITION_DIR)/orfs
	$(call ORFS,sfb_partition) synth
	mkdir -p $(PARTITION_DIR)/reports
	cp $(call ORFS_OUT,sfb_partition)/1_2_yosys.v $@
	cp $(BUILD)/sfb_partition/orfs/reports/asap7/sfb_partition/base/synth_stat.txt \
	   $(PARTITION_DIR)/reports/1_synth_stat.txt

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/1_synth.v $(call content,$(FLOW)/sfb_partition/settings.tcl) \
                                  $(call content,$(FLOW)/scripts/load.tcl) $(call content,$(FLOW)/scripts/partition_floorplan.tcl) \
                                  $(call content,$(FLOW)/scripts/partition_pins.tcl)
	$(call STAGE,sfb_partition,partition_floorplan,2_floorplan)

$(PARTITION_DIR)/2_scan.odb: $(PARTITION_DIR)/2_floorplan.odb $(call content,$(FLOW)/scripts/scan_flops.tcl)
	$(call STAGE,sfb_partition,scan_flops,2_scan)

$(PARTITION_DIR)/2_pdn.odb: $(PARTITION_DIR)/2_scan.odb $(call content,$(FLOW)/scripts/partition_pdn.tcl)
	$(call STAGE,sfb_partition,partition_pdn,2_pdn)

$(PARTITION_DIR)/3_place.odb: $(PARTITION_DIR)/2_pdn.odb $(call content,$(FLOW)/scripts/place.tcl) \
                              $(call content,$(FLOW)/scripts/scan_chains.tcl) $(call content,$(FLOW)/scripts/partition_pins.tcl)
	$(call STAGE,sfb_partition,place,3_place)

$(PARTITION_DIR)/reports/3_place_%.rpt: $(PARTITION_DIR)/3_place.odb $(call content,$(FLOW)/scripts/report_timing.tcl) \
                                        $(call content,$(FLOW)/constraints/sfb_partition.%.sdc)
	$(call STAGE,sfb_partition,report_timing,3_place_$*,STAGE_NAME=3_place MODE=$*)
	$(call MATCHED,sfb_partition,3_place_$*) || { rm -f $@; exit 1; }

# ============================================================================
# Top
# ============================================================================

synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_pdn.odb

# The front end gives each black-box partition a parameter from its
# generate loop, which no netlist reader takes, so it is dropped.
$(TOP_DIR)/1_synth.v: $(call content,$(RTL_FILES)) $(call content,$(FLOW)/sfb_top/config.mk) $(call content,$(FLOW)/constraints/sfb_top.func.sdc)
	rm -rf $(TOP_DIR)/orfs
	$(call ORFS,sfb_top) $(abspath $(call ORFS_OUT,sfb_top))/1_2_yosys.v
	mkdir -p $(TOP_DIR)/reports
	perl -0pe 's/\bsfb_partition #\(\n(?:[^\n]*\n)*?\s*\) /sfb_partition /g' \
	  $(call ORFS_OUT,sfb_top)/1_2_yosys.v > $@
	cp $(BUILD)/sfb_top/orfs/reports/asap7/sfb_top/base/synth_stat.txt \
	   $(TOP_DIR)/reports/1_synth_stat.txt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(PARTITION_DIR)/3_place.odb \
                            $(call content,$(FLOW)/sfb_top/settings.tcl) $(call content,$(FLOW)/scripts/top_floorplan.tcl)
	$(call STAGE,sfb_top,top_floorplan,2_floorplan)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(call content,$(FLOW)/scripts/top_pdn.tcl)
	$(call STAGE,sfb_top,top_pdn,2_pdn)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan:
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# ============================================================================
# Partition clock tree, routing, finish and views
# ============================================================================

.PHONY: cts-partition route-partition final-partition views-partition partition-reports

cts-partition:   $(PARTITION_DIR)/4_cts.odb
route-partition: $(PARTITION_DIR)/5_route.odb
final-partition: $(PARTITION_DIR)/8_supply.gds
views-partition: $(PARTITION_DIR)/views/sfb_partition.lef $(PARTITION_DIR)/views/sfb_partition.route.lef \
                 $(PARTITION_DIR)/views/sfb_partition_SS.lib \
                 $(PARTITION_DIR)/views/sfb_partition_TT.lib $(PARTITION_DIR)/views/sfb_partition_FF.lib \
                 $(PARTITION_DIR)/8_supply.gds

$(PARTITION_DIR)/4_1_cts.odb: $(PARTITION_DIR)/3_place.odb $(call content,$(FLOW)/scripts/partition_cts.tcl) \
                              $(call content,$(FLOW)/sfb_partition/settings.tcl)
	$(call STAGE,sfb_partition,partition_cts,4_1_cts)

$(PARTITION_DIR)/4_cts.odb: $(PARTITION_DIR)/4_1_cts.odb $(call content,$(FLOW)/scripts/partition_cts_repair.tcl) \
                            $(call content,$(FLOW)/scripts/partition_stage.tcl)
	$(call STAGE,sfb_partition,partition_cts_repair,4_cts)

$(PARTITION_DIR)/5_1_grt.odb: $(PARTITION_DIR)/4_cts.odb $(call content,$(FLOW)/scripts/partition_groute.tcl) \
                              $(call content,$(FLOW)/scripts/partition_stage.tcl)
	$(call STAGE,sfb_partition,partition_groute,5_1_grt)

$(PARTITION_DIR)/5_route.odb: $(PARTITION_DIR)/5_1_grt.odb $(call content,$(FLOW)/scripts/partition_droute.tcl)
	$(call STAGE,sfb_partition,partition_droute,5_route)

$(PARTITION_DIR)/6_final.odb: $(PARTITION_DIR)/5_route.odb $(call content,$(FLOW)/scripts/partition_finish.tcl)
	$(call STAGE,sfb_partition,partition_finish,6_final)

$(PARTITION_DIR)/6_final.def $(PARTITION_DIR)/6_final.spef: $(PARTITION_DIR)/6_final.odb

# Timing of a stage in one mode: placement parasitics after the tree,
# global-route parasitics after global routing, extraction at the end
PARASITICS_4_cts   := placement
PARASITICS_5_1_grt := global_routing
PARASITICS_6_final := spef

partition-reports: $(foreach stage,4_cts 5_1_grt 6_final,$(foreach mode,func shift, \
                     $(PARTITION_DIR)/reports/$(stage)_$(mode)_summary.rpt))

$(PARTITION_DIR)/reports/%_func_summary.rpt $(PARTITION_DIR)/reports/%_shift_summary.rpt: \
  $(PARTITION_DIR)/%.odb $(call content,$(FLOW)/scripts/partition_report.tcl) $(call content,$(FLOW)/scripts/partition_stage.tcl)
	$(call STAGE,sfb_partition,partition_report,$*_func,STAGE_NAME=$* MODE=func PARASITICS=$(PARASITICS_$*))
	$(call MATCHED,sfb_partition,$*_func)
	$(call STAGE,sfb_partition,partition_report,$*_shift,STAGE_NAME=$* MODE=shift PARASITICS=$(PARASITICS_$*))
	$(call MATCHED,sfb_partition,$*_shift)

# ============================================================================
# Partition GDS
# ============================================================================

ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
CELL_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
              $(ASAP7_DIR)/lef/fakeregfile_32x46.lef
CELL_GDS   := $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
              $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds

# The top's second ECO round swaps cells to SLVT (flow/scripts/top_eco_swap.tcl)
TOP_CELL_LEFS := $(CELL_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_CELL_GDS  := $(CELL_GDS) $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The technology file's LEF paths count from the DEF's folder, or the GDS
# loses its vias with only a warning.
$(PARTITION_DIR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(PARTITION_DIR)

$(PARTITION_DIR)/6_final.gds: $(PARTITION_DIR)/6_final.def $(PARTITION_DIR)/klayout.lyt
	$(call STREAM,sfb_partition,$(PARTITION_DIR)/6_final.def,$(CELL_GDS),$@,$(PARTITION_DIR)/klayout.lyt,$(PARTITION_DIR)/logs/6_gds.log)

# ============================================================================
# Partition views for the top
# ============================================================================

$(PARTITION_DIR)/views/sfb_partition.views.sdc: $(call content,$(FLOW)/constraints/sfb_partition.func.sdc)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(FLOW)/constraints/sfb_partition.func.sdc > $@

$(PARTITION_DIR)/views/sfb_partition_%.lib: $(PARTITION_DIR)/7_1_clock.odb $(PARTITION_DIR)/7_1_clock.spef \
                                            $(PARTITION_DIR)/views/sfb_partition.views.sdc \
                                            $(call content,$(FLOW)/scripts/partition_views.tcl) \
                                            $(call content,$(FLOW)/scripts/abstract.tcl)
	$(call STAGE,sfb_partition,partition_views,views_$*,CORNER=$* SOURCE_STAGE=7_1_clock)

$(PARTITION_DIR)/views/sfb_partition.lef $(PARTITION_DIR)/views/sfb_partition.route.lef: $(PARTITION_DIR)/views/sfb_partition_SS.lib

# ============================================================================
# Partition timing ECO
# ============================================================================

# The ECO database holds the partition's final logic and wiring. The clock
# ECO below changes only cell flavors on it; the views read that stage, and
# the supply patch adds only supply metal to it for the GDS that the top
# merges and the sign-off reads.

.PHONY: eco-partition

eco-partition: $(PARTITION_DIR)/7_eco.gds

# The ECO edits the routed block in one session (7_0_edit), routes the
# edited nets in rounds of their own with every other net held as special
# wiring (7_0_spliced.def, flow/scripts/eco_held_route.sh), and fills and
# extracts the spliced result in a third session (7_eco). Its routing runs
# at a thread count of its own, ECO_THREADS, which THREADS on make's command
# line does not change, since a route repeats exactly only at one count. At
# eight threads a round of the partition's 2,007 edited nets peaked at
# 39 GB.
ECO_THREADS ?= 8
# All three outputs are one target: with the DEF a target of its own and no
# recipe, a new edit left the routing rounds below stale in the same run.
$(PARTITION_DIR)/7_0_edit.odb $(PARTITION_DIR)/7_0_edit.def $(PARTITION_DIR)/7_0_edit_ports.tcl &: \
  $(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.spef \
  $(call content,$(FLOW)/scripts/partition_eco.tcl) $(call content,$(FLOW)/scripts/partition_stage.tcl) \
  $(call content,$(FLOW)/scripts/eco_route.tcl) $(call content,$(FLOW)/scripts/eco_ports.tcl) \
  $(call content,$(FLOW)/scripts/clock_pin_slew.tcl)
	$(call STAGE,sfb_partition,partition_eco,7_0_edit)

$(PARTITION_DIR)/7_0_spliced.def: $(PARTITION_DIR)/7_0_edit.def \
                                  $(call content,$(addprefix $(FLOW)/scripts/,partition_eco_route.tcl partition_eco_check.tcl \
                                    def_held_nets.py eco_held_route.sh))
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(PARTITION_DIR)) THREADS=$(ECO_THREADS) ECO_STAGE=7_0 \
	  $(call MISS_ENV,sfb_partition,7_0_route) $(FLOW)/scripts/eco_held_route.sh > $(PARTITION_DIR)/logs/7_0_route.log 2>&1 \
	  || { tail -n 30 $(PARTITION_DIR)/logs/7_0_route.log; exit 1; }

$(PARTITION_DIR)/7_eco.odb: $(PARTITION_DIR)/7_0_spliced.def $(PARTITION_DIR)/7_0_edit_ports.tcl \
                            $(call content,$(FLOW)/scripts/partition_eco_finish.tcl) $(call content,$(FLOW)/scripts/eco_ports.tcl) \
                            $(call content,$(FLOW)/scripts/eco_spliced.tcl) $(call content,$(FLOW)/scripts/clock_pin_slew.tcl) \
                            $(call content,$(FLOW)/scripts/flow_miss.tcl)
	$(call STAGE,sfb_partition,partition_eco_finish,7_eco)

$(PARTITION_DIR)/7_eco.def $(PARTITION_DIR)/7_eco.spef $(PARTITION_DIR)/7_eco.v: $(PARTITION_DIR)/7_eco.odb

$(PARTITION_DIR)/7_eco.gds: $(PARTITION_DIR)/7_eco.def $(PARTITION_DIR)/klayout.lyt
	$(call STREAM,sfb_partition,$(PARTITION_DIR)/7_eco.def,$(CELL_GDS),$@,$(PARTITION_DIR)/klayout.lyt,$(PARTITION_DIR)/logs/7_eco_gds.log)

# ============================================================================
# Partition clock ECO
# ============================================================================

# The port registers' clock arrival, brought within 30 ps of the earliest
# one at SS by LVT cells of the same footprint on the clock tree and on the
# paths that the earlier clock tightens (flow/scripts/partition_clock_eco.tcl).
# No cell moves and no wire changes, so the stage extracts again and routes
# nothing.
.PHONY: clock-eco-partition

clock-eco-partition: $(PARTITION_DIR)/7_1_clock.odb

$(PARTITION_DIR)/7_1_clock.odb: $(PARTITION_DIR)/7_eco.odb $(PARTITION_DIR)/7_eco.spef \
                                $(call content,$(FLOW)/scripts/partition_clock_eco.tcl) \
                                $(call content,$(FLOW)/scripts/partition_stage.tcl) \
                                $(call content,$(FLOW)/scripts/clock_pin_slew.tcl) \
                                $(call content,$(FLOW)/scripts/flow_miss.tcl)
	$(call STAGE,sfb_partition,partition_clock_eco,7_1_clock)

$(PARTITION_DIR)/7_1_clock.def $(PARTITION_DIR)/7_1_clock.spef $(PARTITION_DIR)/7_1_clock.v: $(PARTITION_DIR)/7_1_clock.odb


# ============================================================================
# Partition supply patch
# ============================================================================

# The register files have no layout, so the M4 of each grid via onto their
# 96 nm supply pins stands alone in the GDS and breaks M4.W.3. A pad on the
# supply net makes it 120 nm. Only supply metal changes, so the netlist,
# parasitics and views stay those of the clock ECO stage.
# Both outputs are one target: with the DEF a target of its own and no
# recipe, a remade database left the GDS below stale in the same run.
$(PARTITION_DIR)/8_supply.odb $(PARTITION_DIR)/8_supply.def &: $(PARTITION_DIR)/7_1_clock.odb \
                                                            $(call content,$(FLOW)/scripts/partition_supply_patch.tcl)
	$(call STAGE,sfb_partition,partition_supply_patch,8_supply,SOURCE_STAGE=7_1_clock STAGE_NAME=8_supply)

$(PARTITION_DIR)/8_supply.gds: $(PARTITION_DIR)/8_supply.def $(PARTITION_DIR)/klayout.lyt
	$(call STREAM,sfb_partition,$(PARTITION_DIR)/8_supply.def,$(CELL_GDS),$@,$(PARTITION_DIR)/klayout.lyt,$(PARTITION_DIR)/logs/8_supply_gds.log)

# ============================================================================
# Replacement loop report
# ============================================================================

.PHONY: loop-report

loop-report: $(PARTITION_DIR)/reports/loop_8_supply.rpt

$(PARTITION_DIR)/reports/loop_8_supply.rpt: $(PARTITION_DIR)/8_supply.odb $(PARTITION_DIR)/7_1_clock.spef \
                                            $(call content,$(FLOW)/scripts/loop_report.tcl)
	$(call STAGE,sfb_partition,loop_report,loop_8_supply,STAGE_NAME=8_supply SPEF_NAME=7_1_clock LOOP_REPORT=$(abspath $@))

# ============================================================================
# Top placement, clock tree, routing and finishing
# ============================================================================

# The top takes the partition's placement abstract until the routed
# partition's views exist: make final-top PARTITION_VIEWS=final.
export PARTITION_VIEWS ?= place

ifeq ($(PARTITION_VIEWS),final)
PARTITION_LEF      := $(PARTITION_DIR)/views/sfb_partition.route.lef
PARTITION_TIMING   := $(PARTITION_DIR)/views/sfb_partition_SS.lib \
                      $(PARTITION_DIR)/views/sfb_partition_FF.lib \
                      $(TOP_DIR)/final_views/sfb_partition_latency_SS.txt
PARTITION_GDS      := $(PARTITION_DIR)/8_supply.gds
else
PARTITION_LEF      := $(PARTITION_DIR)/3_place.lef
PARTITION_TIMING   := $(TOP_DIR)/early_views/sfb_partition_SS.lib \
                      $(TOP_DIR)/early_views/sfb_partition_FF.lib
PARTITION_GDS      :=
endif

.PHONY: early-views-top place-top cts-top route-top final-top

early-views-top: $(TOP_DIR)/early_views/sfb_partition_SS.lib \
                 $(TOP_DIR)/early_views/sfb_partition_FF.lib \
                 $(TOP_DIR)/early_views/sfb_partition_TT.lib
place-top:       $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place_func.rpt $(TOP_DIR)/reports/3_place_shift.rpt
cts-top:         $(TOP_DIR)/4_cts.odb $(TOP_DIR)/reports/4_cts_func.rpt $(TOP_DIR)/reports/4_cts_shift.rpt
route-top:       $(TOP_DIR)/5_route.odb
final-top:       $(TOP_DIR)/6_final.gds

# One corner a session, from the placed partition and its constraints
# without the driving cell
$(TOP_DIR)/early_views/sfb_partition_%.lib: $(PARTITION_DIR)/3_place.odb $(call content,$(FLOW)/scripts/top_early_view.tcl) \
                                            $(call content,$(FLOW)/constraints/sfb_partition.func.sdc)
	mkdir -p $(TOP_DIR)/early_views $(TOP_DIR)/logs
	CORNER=$* SOURCE_DB=$(PARTITION_DIR)/3_place.odb OUTPUT_DIR=$(TOP_DIR)/early_views \
	  FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/top_early_view.tcl \
	  > $(TOP_DIR)/logs/early_view_$*.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/early_view_$*.log; exit 1; }

$(TOP_DIR)/2_floorplan.odb: $(PARTITION_LEF)

# The routed partition's own register latency, which the top's tree meets.
# It is read on the timing ECO's database: the clock ECO after it moves the
# mean of all registers 1.4 ps earlier at SS and 0.4 ps at FF (stage
# reports 7_1_clock_before_summary.rpt and 7_1_clock_summary.rpt).
$(TOP_DIR)/final_views/sfb_partition_latency_SS.txt: $(PARTITION_DIR)/7_eco.odb $(PARTITION_DIR)/7_eco.spef \
                                                    $(call content,$(FLOW)/scripts/top_early_view.tcl)
	mkdir -p $(TOP_DIR)/final_views $(TOP_DIR)/logs
	CORNER=SS SOURCE_DB=$(PARTITION_DIR)/7_eco.odb OUTPUT_DIR=$(TOP_DIR)/final_views LATENCY_ONLY=1 \
	  FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/top_early_view.tcl \
	  > $(TOP_DIR)/logs/final_latency_SS.log 2>&1 || { tail -n 30 $(TOP_DIR)/logs/final_latency_SS.log; exit 1; }

TOP_STAGE_FILES := $(FLOW)/scripts/load.tcl $(FLOW)/scripts/top_load.tcl $(FLOW)/scripts/abstract.tcl \
                   $(FLOW)/sfb_top/settings.tcl

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb $(TOP_STAGE_FILES) $(call content,$(FLOW)/scripts/top_place.tcl) \
                        $(call content,$(FLOW)/scripts/top_scan_chains.tcl) $(call content,$(FLOW)/scripts/top_bus_repeaters.tcl) \
                        $(call content,$(FLOW)/scripts/top_relays.tcl) \
                        $(PARTITION_TIMING)
	$(call STAGE,sfb_top,top_place,3_place)

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(call content,$(FLOW)/scripts/top_cts.tcl) $(call content,$(FLOW)/constraints/sfb_top.func.sdc)
	$(call STAGE,sfb_top,top_cts,4_cts)

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(call content,$(FLOW)/scripts/top_route.tcl)
	$(call STAGE,sfb_top,top_route,5_route)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.lef &: $(TOP_DIR)/5_route.odb $(call content,$(FLOW)/scripts/top_finish.tcl) $(PARTITION_GDS)
	$(call STAGE,sfb_top,top_finish,6_final)

# Timing ECO on the routed top, in three rounds and a swap stage. The first:
# clock balance, hold buffers off setup paths, setup repair, hold repair,
# and the changed nets routed again. The second, on the first one's
# database and extraction: threshold swaps and upsizing in place for slew
# and setup, a buffer on each wire too long for its driver, and hold
# repair. The third takes the same steps for the second's slew misses, and
# the swap stage mends what its routing left, in place. The fourth repairs
# hold against the partition's views with their derates folded in.
# TOP_FINAL names the top's final database.
.PHONY: eco-top

TOP_FINAL := 10_eco

eco-top: $(TOP_DIR)/$(TOP_FINAL).gds

$(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.def $(TOP_DIR)/7_eco.v $(TOP_DIR)/7_eco.spef $(TOP_DIR)/7_eco.lef &: \
    $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(TOP_STAGE_FILES) $(call content,$(FLOW)/scripts/top_eco.tcl) $(call content,$(FLOW)/scripts/eco_route.tcl)
	$(call STAGE,sfb_top,top_eco,7_eco)

$(TOP_DIR)/8_eco.odb $(TOP_DIR)/8_eco.def $(TOP_DIR)/8_eco.v $(TOP_DIR)/8_eco.spef $(TOP_DIR)/8_eco.lef &: \
    $(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.spef $(TOP_STAGE_FILES) $(call content,$(FLOW)/scripts/top_eco.tcl) \
    $(call content,$(FLOW)/scripts/top_eco_swap.tcl) $(call content,$(FLOW)/scripts/eco_route.tcl)
	$(call STAGE,sfb_top,top_eco,8_eco,SOURCE_STAGE=7_eco STAGE_NAME=8_eco ECO_ROUND=2)

# The third round, on the second one's database: the slew misses' swaps,
# the detoured pin buffers moved, M6 kept off the partitions' side edges
# while routing
$(TOP_DIR)/9_eco.odb $(TOP_DIR)/9_eco.def $(TOP_DIR)/9_eco.v $(TOP_DIR)/9_eco.spef $(TOP_DIR)/9_eco.lef &: \
    $(TOP_DIR)/8_eco.odb $(TOP_DIR)/8_eco.spef $(TOP_STAGE_FILES) $(call content,$(FLOW)/scripts/top_eco.tcl) \
    $(call content,$(FLOW)/scripts/top_eco_swap.tcl) $(call content,$(FLOW)/scripts/eco_route.tcl)
	$(call STAGE,sfb_top,top_eco,9_eco,SOURCE_STAGE=8_eco STAGE_NAME=9_eco ECO_ROUND=3)

# Threshold swaps in place for the slew misses that its routing left,
# without placement or routing
$(TOP_DIR)/9_1_swap.odb $(TOP_DIR)/9_1_swap.def $(TOP_DIR)/9_1_swap.v $(TOP_DIR)/9_1_swap.spef $(TOP_DIR)/9_1_swap.lef &: \
    $(TOP_DIR)/9_eco.odb $(TOP_DIR)/9_eco.spef $(TOP_STAGE_FILES) $(call content,$(FLOW)/scripts/top_swap.tcl) \
    $(call content,$(FLOW)/scripts/flow_miss.tcl)
	$(call STAGE,sfb_top,top_swap,9_1_swap,SOURCE_STAGE=9_eco STAGE_NAME=9_1_swap)

# The fourth round, on the third one's swap stage: hold against the
# partition's views with their derates and clock transition folded in
$(TOP_DIR)/10_eco.odb $(TOP_DIR)/10_eco.def $(TOP_DIR)/10_eco.v $(TOP_DIR)/10_eco.spef $(TOP_DIR)/10_eco.lef &: \
    $(TOP_DIR)/9_1_swap.odb $(TOP_DIR)/9_1_swap.spef $(TOP_STAGE_FILES) $(call content,$(FLOW)/scripts/top_eco.tcl) \
    $(call content,$(FLOW)/scripts/top_eco_swap.tcl) $(call content,$(FLOW)/scripts/eco_route.tcl)
	$(call STAGE,sfb_top,top_eco,10_eco,SOURCE_STAGE=9_1_swap STAGE_NAME=10_eco ECO_ROUND=4)

# The partition's GDS is merged with its library cells emptied and its own
# cells renamed (flow/scripts/gds_cell_refs.py), or the merge draws them
# twice.
%_refs.gds: %.gds $(call content,$(FLOW)/scripts/gds_cell_refs.py)
	klayout -zz -rd in_file=$(abspath $<) -rd lib_files="$(CELL_GDS)" -rd out_file=$(abspath $@) \
	  -r $(FLOW)/scripts/gds_cell_refs.py > $(basename $@).log 2>&1 || { rm -f $@; tail -n 20 $(basename $@).log; exit 1; }

PARTITION_GDS_REFS := $(if $(PARTITION_GDS),$(PARTITION_GDS:.gds=_refs.gds))

# KLayout reads every LEF in the DEF's folder besides those that the
# technology file names, and the top's folder holds the abstracts of the
# routed top and of its ECO stage: the second one stopped the stream
# (duplicate MACRO sfb_top). The ECO's stream reads only the named LEFs.
# It names the SLVT cells' LEF as well.
$(TOP_DIR)/stream.lyt: $(TOP_DIR)/6_final.odb
	sed -e 's|<read-all-layers>true</read-all-layers>|&<read-lef-with-def>false</read-lef-with-def>|' \
	    -e 's|<lef-files>[^<]*asap7sc7p5t_28_L_1x_220121a.lef</lef-files>|&<lef-files>$(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef</lef-files>|' \
	  $(TOP_DIR)/klayout.lyt > $@
	grep -q asap7sc7p5t_28_SL_1x $@ || { echo "stream.lyt: no SLVT LEF"; rm -f $@; exit 1; }

$(TOP_DIR)/7_eco.gds $(TOP_DIR)/8_eco.gds $(TOP_DIR)/9_eco.gds $(TOP_DIR)/9_1_swap.gds $(TOP_DIR)/10_eco.gds: $(TOP_DIR)/%.gds: $(TOP_DIR)/%.def $(PARTITION_GDS_REFS) $(TOP_DIR)/stream.lyt
	$(call STREAM,sfb_top,$(TOP_DIR)/$*.def,$(TOP_CELL_GDS) $(abspath $(PARTITION_GDS_REFS)),$@,$(TOP_DIR)/stream.lyt,$(TOP_DIR)/logs/$*_gds.log)

$(TOP_DIR)/reports/%_func.rpt $(TOP_DIR)/reports/%_shift.rpt: $(TOP_DIR)/%.odb $(call content,$(FLOW)/scripts/top_report.tcl) \
                                                                $(call content,$(FLOW)/constraints/sfb_top.func.sdc) \
                                                                $(call content,$(FLOW)/constraints/sfb_top.shift.sdc)
	$(call STAGE,sfb_top,top_report,$*_func,STAGE_NAME=$* MODE=func)
	$(call MATCHED,sfb_top,$*_func) || { rm -f $(TOP_DIR)/reports/$*_func.rpt; exit 1; }
	$(call STAGE,sfb_top,top_report,$*_shift,STAGE_NAME=$* MODE=shift)
	$(call MATCHED,sfb_top,$*_shift) || { rm -f $(TOP_DIR)/reports/$*_shift.rpt; exit 1; }

# ============================================================================
# Top timing views
# ============================================================================

# One corner a session, on the partition's view of the same corner
.PHONY: views-top

views-top: $(foreach corner,SS TT FF,$(TOP_DIR)/views/sfb_top_$(corner).lib)

$(TOP_DIR)/views/sfb_top.views.sdc: $(call content,$(FLOW)/constraints/sfb_top.func.sdc)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(FLOW)/constraints/sfb_top.func.sdc > $@

$(TOP_DIR)/views/sfb_top_%.lib: $(TOP_DIR)/$(TOP_FINAL).odb $(TOP_DIR)/$(TOP_FINAL).spef $(TOP_DIR)/views/sfb_top.views.sdc \
                                $(PARTITION_DIR)/views/sfb_partition_%.lib $(call content,$(FLOW)/scripts/top_views.tcl)
	$(call STAGE,sfb_top,top_views,views_$*,CORNER=$* SOURCE_STAGE=$(TOP_FINAL) VIEWS_DIR=$(abspath $(TOP_DIR))/views \
	  PARTITION_VIEW=$(abspath $(PARTITION_DIR))/views/sfb_partition_$*.lib)

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff

HANDOFF := $(BUILD)/handoff

handoff: $(PARTITION_DIR)/views/sfb_partition.lef $(PARTITION_DIR)/views/sfb_partition_TT.lib \
         $(PARTITION_DIR)/views/sfb_partition_FF.lib $(PARTITION_DIR)/8_supply.gds $(TOP_DIR)/$(TOP_FINAL).gds views-top
	mkdir -p $(HANDOFF)/sfb_partition $(HANDOFF)/sfb_top
	cp $(PARTITION_DIR)/8_supply.gds $(HANDOFF)/sfb_partition/sfb_partition.gds
	cp $(PARTITION_DIR)/7_1_clock.v $(HANDOFF)/sfb_partition/sfb_partition.v
	cp $(PARTITION_DIR)/7_1_clock.spef $(HANDOFF)/sfb_partition/sfb_partition.spef
	cp $(PARTITION_DIR)/views/sfb_partition.lef $(PARTITION_DIR)/views/sfb_partition_*.lib $(HANDOFF)/sfb_partition/
	cp $(FLOW)/constraints/sfb_partition.*.sdc $(HANDOFF)/sfb_partition/
	cp $(TOP_DIR)/$(TOP_FINAL).gds $(HANDOFF)/sfb_top/sfb_top.gds
	cp $(TOP_DIR)/$(TOP_FINAL).v $(HANDOFF)/sfb_top/sfb_top.v
	cp $(TOP_DIR)/$(TOP_FINAL).spef $(HANDOFF)/sfb_top/sfb_top.spef
	cp $(TOP_DIR)/$(TOP_FINAL).lef $(HANDOFF)/sfb_top/sfb_top.lef
	cp $(TOP_DIR)/views/sfb_top_*.lib $(HANDOFF)/sfb_top/
	cp $(FLOW)/constraints/sfb_top.*.sdc $(HANDOFF)/sfb_top/

# ============================================================================
# Layout pictures
# ============================================================================

.PHONY: partition-picture top-picture

# The pictures read the DEF with the LEFs and never start a flow stage, so a
# missing database stops them with a message instead.
PICTURE = klayout -zz -rd size=$(1) -rd pin_marker=$(2) -rd faint="$(3)" \
            -rd lefs="$(abspath $(4))" -rd database=$(abspath $(5)) -rd png=$(abspath $(6)) \
            -r $(FLOW)/scripts/layout_picture.py

partition-picture:
	@test -f $(PARTITION_DIR)/7_1_clock.def || { echo "partition-picture: $(PARTITION_DIR)/7_1_clock.def is missing (make clock-eco-partition)"; exit 1; }
	$(call PICTURE,700,2,M5.POWER M6.POWER,$(CELL_LEFS),$(PARTITION_DIR)/7_1_clock.def,runs/sfb_partition_layout.png)

top-picture:
	@test -f $(TOP_DIR)/$(TOP_FINAL).def || { echo "top-picture: $(TOP_DIR)/$(TOP_FINAL).def is missing (make eco-top)"; exit 1; }
	@test -f $(PARTITION_LEF) || { echo "top-picture: $(PARTITION_LEF) is missing"; exit 1; }
	$(call PICTURE,900,4,M7.NET,$(TOP_CELL_LEFS) $(PARTITION_LEF),$(TOP_DIR)/$(TOP_FINAL).def,runs/sfb_top_layout.png)

# ============================================================================
# Own sign-off checks
# ============================================================================

-include scripts/signoff/own.mk
