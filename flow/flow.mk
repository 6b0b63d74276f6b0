# ============================================================================
# flow.mk
# Synthesis, floorplan and placement of both levels
# ============================================================================

BUILD     ?= build
THREADS   ?= 8
FLOW      := $(abspath flow)
RTL_DIR   ?= $(abspath rtl)
RTL_FILES  = $(wildcard $(RTL_DIR)/*.sv)

# The platform's list is repeated, since a list on the command line replaces
# it. DFFHQx4 has no scan twin.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW)/$(1)/config.mk \
              WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
              RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS) \
              DONT_USE_CELLS="$(DONT_USE)"
ORFS_OUT  = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# One OpenROAD session per stage, logged beside its database
STAGE     = mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && \
            LEVEL=$(1) FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(BUILD))/$(1) THREADS=$(THREADS) $(4) \
            openroad -no_init -no_splash -exit -threads $(THREADS) \
              $(FLOW)/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
            || { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }

# A constraint that matches nothing fails the stage.
MATCHED   = ! grep -E "^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(BUILD)/$(1)/logs/$(2).log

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

$(PARTITION_DIR)/1_synth.v: $(RTL_FILES) $(FLOW)/sfb_partition/config.mk \
                            $(FLOW)/constraints/sfb_partition.func.sdc
	rm -rf $(PARTITION_DIR)/orfs
	$(call ORFS,sfb_partition) synth
	mkdir -p $(PARTITION_DIR)/reports
	cp $(call ORFS_OUT,sfb_partition)/1_2_yosys.v $@
	cp $(BUILD)/sfb_partition/orfs/reports/asap7/sfb_partition/base/synth_stat.txt \
	   $(PARTITION_DIR)/reports/1_synth_stat.txt

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_DIR)/1_synth.v $(FLOW)/sfb_partition/settings.tcl \
                                  $(FLOW)/scripts/load.tcl $(FLOW)/scripts/partition_floorplan.tcl \
                                  $(FLOW)/scripts/partition_pins.tcl
	$(call STAGE,sfb_partition,partition_floorplan,2_floorplan)

$(PARTITION_DIR)/2_scan.odb: $(PARTITION_DIR)/2_floorplan.odb $(FLOW)/scripts/scan_flops.tcl
	$(call STAGE,sfb_partition,scan_flops,2_scan)

$(PARTITION_DIR)/2_pdn.odb: $(PARTITION_DIR)/2_scan.odb $(FLOW)/scripts/partition_pdn.tcl
	$(call STAGE,sfb_partition,partition_pdn,2_pdn)

$(PARTITION_DIR)/3_place.odb: $(PARTITION_DIR)/2_pdn.odb $(FLOW)/scripts/place.tcl \
                              $(FLOW)/scripts/scan_chains.tcl $(FLOW)/scripts/partition_pins.tcl
	$(call STAGE,sfb_partition,place,3_place)

$(PARTITION_DIR)/reports/3_place_%.rpt: $(PARTITION_DIR)/3_place.odb $(FLOW)/scripts/report_timing.tcl \
                                        $(FLOW)/constraints/sfb_partition.%.sdc
	$(call STAGE,sfb_partition,report_timing,3_place_$*,STAGE_NAME=3_place MODE=$*)
	$(call MATCHED,sfb_partition,3_place_$*) || { rm -f $@; exit 1; }

# ============================================================================
# Top
# ============================================================================

synth-top:     $(TOP_DIR)/1_synth.v
floorplan-top: $(TOP_DIR)/2_pdn.odb

# The front end gives each black-box partition a parameter from its
# generate loop, which no netlist reader takes, so it is dropped.
$(TOP_DIR)/1_synth.v: $(RTL_FILES) $(FLOW)/sfb_top/config.mk $(FLOW)/constraints/sfb_top.func.sdc
	rm -rf $(TOP_DIR)/orfs
	$(call ORFS,sfb_top) $(abspath $(call ORFS_OUT,sfb_top))/1_2_yosys.v
	mkdir -p $(TOP_DIR)/reports
	perl -0pe 's/\bsfb_partition #\(\n(?:[^\n]*\n)*?\s*\) /sfb_partition /g' \
	  $(call ORFS_OUT,sfb_top)/1_2_yosys.v > $@
	cp $(BUILD)/sfb_top/orfs/reports/asap7/sfb_top/base/synth_stat.txt \
	   $(TOP_DIR)/reports/1_synth_stat.txt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(PARTITION_DIR)/3_place.odb \
                            $(FLOW)/sfb_top/settings.tcl $(FLOW)/scripts/top_floorplan.tcl
	$(call STAGE,sfb_top,top_floorplan,2_floorplan)

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_floorplan.odb $(FLOW)/scripts/top_pdn.tcl
	$(call STAGE,sfb_top,top_pdn,2_pdn)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan:
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(BUILD)) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
