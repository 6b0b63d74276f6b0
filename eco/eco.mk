# ============================================================================
# eco.mk
# Revision B sources, ECO stage and sign-off
# ============================================================================

REVB_DIR := $(BUILD)/revb

.PHONY: revb-rtl

# ============================================================================
# Patched sources
# ============================================================================

# The patches are made from the checkout's root (a/rtl/..., a/tb/...), so
# they apply with -p1 inside the copy.
revb-rtl:
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)
	cp -r rtl tb $(REVB_DIR)/
	patch -s -f -p1 --no-backup-if-mismatch -d $(REVB_DIR) < eco/rtl.patch
	if [ -f eco/bench.patch ]; then \
	  patch -s -f -p1 --no-backup-if-mismatch -d $(REVB_DIR) < eco/bench.patch; \
	fi

# ============================================================================
# Revision B synthesis
# ============================================================================

# The same ORFS synthesis as revision A, on the patched copy, in a folder
# of its own so that revision A's netlist stays as it is.
REVB_PARTITION_DIR := $(BUILD)/sfb_partition_revb
REVA_PARTITION_DIR ?= $(PARTITION_DIR)

.PHONY: synth-partition-revb eco-partition-revb

synth-partition-revb: $(REVB_PARTITION_DIR)/1_synth.v
eco-partition-revb:   $(REVB_PARTITION_DIR)/8_revb.gds

$(REVB_PARTITION_DIR)/1_synth.v: eco/rtl.patch $(call content,$(PARTITION_RTL)) \
                                 $(call content,$(FLOW)/sfb_partition/config.mk)
	$(MAKE) --no-print-directory revb-rtl BUILD=$(BUILD)
	rm -rf $(REVB_PARTITION_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW)/sfb_partition/config.mk \
	  WORK_HOME=$(abspath $(REVB_PARTITION_DIR))/orfs \
	  RTL_DIR=$(abspath $(REVB_DIR))/rtl NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" synth
	mkdir -p $(REVB_PARTITION_DIR)/reports
	cp $(REVB_PARTITION_DIR)/orfs/results/asap7/sfb_partition/base/1_2_yosys.v $@
	cp $(REVB_PARTITION_DIR)/orfs/reports/asap7/sfb_partition/base/synth_stat.txt \
	   $(REVB_PARTITION_DIR)/reports/1_synth_stat.txt

# ============================================================================
# Functional ECO on the routed partition
# ============================================================================

# Revision A's final database, with its supply patch, and the parasitics of
# its clock ECO stage are copied in, never written. The stage builds the new count
# logic from their own nets.
$(REVB_PARTITION_DIR)/8_supply.odb $(REVB_PARTITION_DIR)/7_1_clock.spef: $(REVB_PARTITION_DIR)/%: $(REVA_PARTITION_DIR)/%
	mkdir -p $(@D)
	cp $< $@

# The edit writes its database, its DEF with the touched nets unrouted, the
# list of its changes and the netlist as one target; the touched nets are
# routed in rounds with every other net held, as in the timing ECO; the
# finish session fills and extracts the spliced result.
$(REVB_PARTITION_DIR)/8_0_edit.odb $(REVB_PARTITION_DIR)/8_0_edit.def $(REVB_PARTITION_DIR)/8_0_edit_changes.tcl \
$(REVB_PARTITION_DIR)/8_revb.v &: $(REVB_PARTITION_DIR)/8_supply.odb $(REVB_PARTITION_DIR)/7_1_clock.spef \
                                  $(call content,$(FLOW)/scripts/partition_revb_eco.tcl) \
                                  $(call content,$(FLOW)/scripts/partition_stage.tcl)
	mkdir -p $(REVB_PARTITION_DIR)/logs $(REVB_PARTITION_DIR)/reports
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVB_PARTITION_DIR)) THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/partition_revb_eco.tcl \
	  > $(REVB_PARTITION_DIR)/logs/8_0_edit.log 2>&1 \
	  || { tail -n 30 $(REVB_PARTITION_DIR)/logs/8_0_edit.log; exit 1; }

$(REVB_PARTITION_DIR)/8_0_spliced.def: $(REVB_PARTITION_DIR)/8_0_edit.def \
                                       $(call content,$(addprefix $(FLOW)/scripts/,partition_eco_route.tcl partition_eco_check.tcl \
                                         def_held_nets.py eco_held_route.sh))
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVB_PARTITION_DIR)) THREADS=$(ECO_THREADS) ECO_STAGE=8_0 \
	  $(call MISS_ENV,sfb_partition_revb,8_0_route) $(FLOW)/scripts/eco_held_route.sh > $(REVB_PARTITION_DIR)/logs/8_0_route.log 2>&1 \
	  || { tail -n 30 $(REVB_PARTITION_DIR)/logs/8_0_route.log; exit 1; }

$(REVB_PARTITION_DIR)/8_revb.odb: $(REVB_PARTITION_DIR)/8_0_spliced.def $(REVB_PARTITION_DIR)/8_0_edit_changes.tcl \
                                  $(call content,$(FLOW)/scripts/partition_revb_finish.tcl) \
                                  $(call content,$(FLOW)/scripts/eco_spliced.tcl) \
                                  $(call content,$(FLOW)/scripts/flow_miss.tcl)
	rm -f $(REVB_PARTITION_DIR)/misses/8_revb.txt
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVB_PARTITION_DIR)) THREADS=$(THREADS) \
	  $(call MISS_ENV,sfb_partition_revb,8_revb) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/partition_revb_finish.tcl \
	  > $(REVB_PARTITION_DIR)/logs/8_revb.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(REVB_PARTITION_DIR)/logs/8_revb.log; exit 1; }

$(REVB_PARTITION_DIR)/8_revb.def $(REVB_PARTITION_DIR)/8_revb.spef: $(REVB_PARTITION_DIR)/8_revb.odb

$(REVB_PARTITION_DIR)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(REVB_PARTITION_DIR)

$(REVB_PARTITION_DIR)/8_revb.gds: $(REVB_PARTITION_DIR)/8_revb.def $(REVB_PARTITION_DIR)/klayout.lyt
	$(call STREAM,sfb_partition,$(REVB_PARTITION_DIR)/8_revb.def,$(CELL_GDS),$@,$(REVB_PARTITION_DIR)/klayout.lyt,$(REVB_PARTITION_DIR)/logs/8_revb_gds.log)

# ============================================================================
# Replacement loop report of revision B
# ============================================================================

.PHONY: loop-report-revb

loop-report-revb: $(REVB_PARTITION_DIR)/reports/loop_8_revb.rpt

$(REVB_PARTITION_DIR)/reports/loop_8_revb.rpt: $(REVB_PARTITION_DIR)/8_revb.odb $(REVB_PARTITION_DIR)/8_revb.spef \
                                               $(call content,$(FLOW)/scripts/loop_report.tcl)
	mkdir -p $(REVB_PARTITION_DIR)/logs $(REVB_PARTITION_DIR)/reports
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVB_PARTITION_DIR)) THREADS=$(THREADS) \
	  STAGE_NAME=8_revb SPEF_NAME=8_revb LOOP_REPORT=$(abspath $@) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/loop_report.tcl \
	  > $(REVB_PARTITION_DIR)/logs/loop_8_revb.log 2>&1 \
	  || { tail -n 30 $(REVB_PARTITION_DIR)/logs/loop_8_revb.log; exit 1; }

# ============================================================================
# Revision B partition views
# ============================================================================

.PHONY: views-partition-revb

views-partition-revb: $(REVB_PARTITION_DIR)/views/sfb_partition.lef $(REVB_PARTITION_DIR)/views/sfb_partition_SS.lib \
                      $(REVB_PARTITION_DIR)/views/sfb_partition_TT.lib $(REVB_PARTITION_DIR)/views/sfb_partition_FF.lib

$(REVB_PARTITION_DIR)/views/sfb_partition.views.sdc: $(call content,$(FLOW)/constraints/sfb_partition.func.sdc)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(FLOW)/constraints/sfb_partition.func.sdc > $@

$(REVB_PARTITION_DIR)/views/sfb_partition_%.lib: $(REVB_PARTITION_DIR)/8_revb.odb $(REVB_PARTITION_DIR)/8_revb.spef \
                                                 $(REVB_PARTITION_DIR)/views/sfb_partition.views.sdc \
                                                 $(call content,$(FLOW)/scripts/partition_views.tcl) \
                                                 $(call content,$(FLOW)/scripts/abstract.tcl)
	LEVEL=sfb_partition FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVB_PARTITION_DIR)) THREADS=$(THREADS) \
	  CORNER=$* SOURCE_STAGE=8_revb \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/partition_views.tcl \
	  > $(REVB_PARTITION_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -n 30 $(REVB_PARTITION_DIR)/logs/views_$*.log; exit 1; }

$(REVB_PARTITION_DIR)/views/sfb_partition.lef $(REVB_PARTITION_DIR)/views/sfb_partition.route.lef: \
  $(REVB_PARTITION_DIR)/views/sfb_partition_SS.lib

# ============================================================================
# Revision B top
# ============================================================================

# The top's own logic and layout are those of revision A. Its netlist is
# synthesized again from the patched copy, and its GDS takes the revision B
# partition.
REVB_TOP_DIR := $(BUILD)/sfb_top_revb
REVA_TOP_DIR ?= $(TOP_DIR)

.PHONY: synth-top-revb final-top-revb

synth-top-revb: $(REVB_TOP_DIR)/1_synth.v
final-top-revb: $(REVB_TOP_DIR)/6_final.gds $(REVB_TOP_DIR)/6_final.odb

$(REVB_TOP_DIR)/1_synth.v: eco/rtl.patch $(call content,$(RTL_FILES)) $(call content,$(FLOW)/sfb_top/config.mk)
	$(MAKE) --no-print-directory revb-rtl BUILD=$(BUILD)
	rm -rf $(REVB_TOP_DIR)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW)/sfb_top/config.mk \
	  WORK_HOME=$(abspath $(REVB_TOP_DIR))/orfs \
	  RTL_DIR=$(abspath $(REVB_DIR))/rtl NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" $(abspath $(REVB_TOP_DIR))/orfs/results/asap7/sfb_top/base/1_2_yosys.v
	perl -0pe 's/\bsfb_partition #\(\n(?:[^\n]*\n)*?\s*\) /sfb_partition /g' \
	  $(REVB_TOP_DIR)/orfs/results/asap7/sfb_top/base/1_2_yosys.v > $@

$(REVB_TOP_DIR)/6_final.gds: $(REVA_TOP_DIR)/$(TOP_FINAL).def $(REVA_TOP_DIR)/stream.lyt $(REVB_PARTITION_DIR)/8_revb_refs.gds
	mkdir -p $(REVB_TOP_DIR)/logs
	$(call STREAM,sfb_top,$(REVA_TOP_DIR)/$(TOP_FINAL).def,$(TOP_CELL_GDS) $(abspath $(REVB_PARTITION_DIR))/8_revb_refs.gds,$@,$(REVA_TOP_DIR)/stream.lyt,$(REVB_TOP_DIR)/logs/6_final_gds.log)

# Revision A's final DEF on revision B's routing abstract, as a database of
# its own for sign-off's frozen check (flow/scripts/top_revb_db.tcl)
$(REVB_TOP_DIR)/6_final.odb: $(REVA_TOP_DIR)/$(TOP_FINAL).def $(REVB_PARTITION_DIR)/views/sfb_partition.route.lef \
                             $(call content,$(FLOW)/scripts/top_revb_db.tcl)
	mkdir -p $(REVB_TOP_DIR)/logs
	LEVEL=sfb_top FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVB_TOP_DIR)) THREADS=$(THREADS) \
	  REVA_DEF=$(abspath $(REVA_TOP_DIR))/$(TOP_FINAL).def \
	  REVB_PARTITION_LEF=$(abspath $(REVB_PARTITION_DIR))/views/sfb_partition.route.lef REVB_TOP_ODB=$(abspath $@) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/top_revb_db.tcl \
	  > $(REVB_TOP_DIR)/logs/6_final_db.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(REVB_TOP_DIR)/logs/6_final_db.log; exit 1; }

# ============================================================================
# Revision B hand-off views
# ============================================================================

.PHONY: handoff-revb views-top-revb

HANDOFF_REVB := $(BUILD)/handoff_revb

views-top-revb: $(foreach corner,SS TT FF,$(REVB_TOP_DIR)/views/sfb_top_$(corner).lib)

# The top's own layout is revision A's, timed on revision B's partition views
$(REVB_TOP_DIR)/views/sfb_top_%.lib: $(REVA_TOP_DIR)/$(TOP_FINAL).odb $(REVA_TOP_DIR)/$(TOP_FINAL).spef \
                                     $(REVA_TOP_DIR)/views/sfb_top.views.sdc \
                                     $(REVB_PARTITION_DIR)/views/sfb_partition_%.lib \
                                     $(call content,$(FLOW)/scripts/top_views.tcl)
	mkdir -p $(REVB_TOP_DIR)/logs $(@D)
	cp $(REVA_TOP_DIR)/views/sfb_top.views.sdc $(@D)/
	LEVEL=sfb_top FLOW_DIR=$(FLOW) BUILD_DIR=$(abspath $(REVA_TOP_DIR)) THREADS=$(THREADS) \
	  CORNER=$* SOURCE_STAGE=$(TOP_FINAL) VIEWS_DIR=$(abspath $(@D)) PARTITION_VIEW=$(abspath $(REVB_PARTITION_DIR))/views/sfb_partition_$*.lib \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(FLOW)/scripts/top_views.tcl \
	  > $(REVB_TOP_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -n 30 $(REVB_TOP_DIR)/logs/views_$*.log; exit 1; }

handoff-revb: views-partition-revb $(REVB_PARTITION_DIR)/8_revb.gds $(REVB_TOP_DIR)/6_final.gds views-top-revb
	mkdir -p $(HANDOFF_REVB)/sfb_partition $(HANDOFF_REVB)/sfb_top
	cp $(REVB_PARTITION_DIR)/8_revb.gds $(HANDOFF_REVB)/sfb_partition/sfb_partition.gds
	cp $(REVB_PARTITION_DIR)/8_revb.v $(HANDOFF_REVB)/sfb_partition/sfb_partition.v
	cp $(REVB_PARTITION_DIR)/8_revb.spef $(HANDOFF_REVB)/sfb_partition/sfb_partition.spef
	cp $(REVB_PARTITION_DIR)/views/sfb_partition.lef $(REVB_PARTITION_DIR)/views/sfb_partition_*.lib \
	   $(HANDOFF_REVB)/sfb_partition/
	cp $(FLOW)/constraints/sfb_partition.*.sdc $(HANDOFF_REVB)/sfb_partition/
	cp $(REVB_TOP_DIR)/6_final.gds $(HANDOFF_REVB)/sfb_top/sfb_top.gds
	cp $(REVA_TOP_DIR)/$(TOP_FINAL).v $(HANDOFF_REVB)/sfb_top/sfb_top.v
	cp $(REVA_TOP_DIR)/$(TOP_FINAL).spef $(HANDOFF_REVB)/sfb_top/sfb_top.spef
	cp $(REVA_TOP_DIR)/$(TOP_FINAL).lef $(HANDOFF_REVB)/sfb_top/sfb_top.lef
	cp $(REVB_TOP_DIR)/views/sfb_top_*.lib $(HANDOFF_REVB)/sfb_top/
	cp $(FLOW)/constraints/sfb_top.*.sdc $(HANDOFF_REVB)/sfb_top/
