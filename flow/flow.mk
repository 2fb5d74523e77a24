# ============================================================================
# flow.mk  Flow stages of the scanrx block
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PLATFORM_DIR)/config.mk

export SCANRX_ROOT
export FLOW_SCRIPTS    = $(SCANRX_ROOT)/flow/scripts
export BUILD_DIR      ?= $(SCANRX_ROOT)/build/scanrx
export ORFS_WORK      ?= $(SCANRX_ROOT)/build/orfs
export SYNTH_NETLIST   = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v
export SYNTH_HIER_JSON = $(BUILD_DIR)/synth_hier.json
export SCRIPTS_DIR     = $(FLOW_HOME)/scripts

ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(SCANRX_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK)
OPENROAD  = openroad -threads 8 -no_init -no_splash -exit
RUN_STAGE = $(FLOW_SCRIPTS)/run_stage.sh

# Not $(MAKE), so that make -n prints the stage instead of running it.
SUBMAKE   = make --no-print-directory

# The SRAM views state max_capacitance in farads under a pF unit (6.4e-14),
# which stops repair_design (RSZ-0169). The stages read run-time copies that
# give the intended 0.064 pF. Synthesis keeps the kit's views.
SRAM_VIEWS = $(addprefix $(BUILD_DIR)/lib/,$(notdir $(ADDITIONAL_SLOW_LIBS) $(ADDITIONAL_FAST_LIBS)))
export STAGE_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(addprefix $(BUILD_DIR)/lib/,$(notdir $(ADDITIONAL_SLOW_LIBS)))
export STAGE_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(addprefix $(BUILD_DIR)/lib/,$(notdir $(ADDITIONAL_FAST_LIBS)))

$(BUILD_DIR)/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	! grep -q '6.4e-14' $@.tmp
	mv $@.tmp $@

# Stamps hash these settings with the input files. Synthesis sees only its
# own, so a placement setting does not rerun it. It takes nothing from the
# SDC but the clock period (ABC_CLOCK_PERIOD_IN_PS).
SYNTH_VARS  = DESIGN_NAME PLATFORM VERILOG_FILES LIB_FILES DONT_USE_CELLS \
              SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL ABC_AREA NUM_CORES \
              ABC_CLOCK_PERIOD_IN_PS
CONFIG_VARS := $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(SCANRX_ROOT)/flow/config.mk)
export STAGE_SETTINGS = $(foreach name,$(CONFIG_VARS),$(name)=$($(name)))

SDC_SOURCES = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc $(SCANRX_ROOT)/flow/constraints/*.sdc))
COMMON = $(SCANRX_ROOT)/flow/config.mk $(SCANRX_ROOT)/flow/flow.mk \
         $(FLOW_SCRIPTS)/run_stage.sh $(FLOW_SCRIPTS)/settings.tcl $(SDC_SOURCES) \
         $(SRAM_VIEWS)

.PHONY: synth floorplan scan_replace pdn global_place scan_stitch place \
        check_floorplan floorplan_image route_probe cts route finish gds views \
        do-synth clean_flow

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	STAGE_SETTINGS="$(foreach name,$(SYNTH_VARS),$(name)=$($(name)))" \
	$(RUN_STAGE) 1_synth $(BUILD_DIR)/synth_stat.txt \
	  $(VERILOG_FILES) $(FLOW_SCRIPTS)/run_stage.sh \
	  $(FLOW_SCRIPTS)/synth_hier.tcl $(FLOW_SCRIPTS)/synth_stat.py \
	  -- $(SUBMAKE) -f $(SCANRX_ROOT)/flow/flow.mk do-synth

# ORFS copies the SDC into its results, where the relative source of the
# shared constraints would break, so it gets a one-line file that sources
# the real one by absolute path.
do-synth:
	rm -f $(BUILD_DIR)/synth_stat.txt
	mkdir -p $(BUILD_DIR)
	echo "source $(abspath $(SDC_FILE))" > $(BUILD_DIR)/synth_sources.sdc
	$(ORFS) SDC_FILE=$(BUILD_DIR)/synth_sources.sdc ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS) clean_synth
	$(ORFS) SDC_FILE=$(BUILD_DIR)/synth_sources.sdc ABC_CLOCK_PERIOD_IN_PS=$(ABC_CLOCK_PERIOD_IN_PS) synth
	cp $(SYNTH_NETLIST) $(BUILD_DIR)/1_synth.v
	yosys -q -l $(BUILD_DIR)/logs/1_synth_hier.log -c $(FLOW_SCRIPTS)/synth_hier.tcl
	python3 $(FLOW_SCRIPTS)/synth_stat.py $(SYNTH_HIER_JSON) $(SYNTH_NETLIST) \
	  $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(DESIGN_NAME) \
	  $(BUILD_DIR)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, scan replacement, power grid
# ----------------------------------------------------------------------------

floorplan: synth $(SRAM_VIEWS)
	$(RUN_STAGE) 2_floorplan $(BUILD_DIR)/2_floorplan.odb \
	  $(SYNTH_NETLIST) $(COMMON) $(FLOW_SCRIPTS)/floorplan.tcl \
	  -- $(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl

scan_replace: floorplan
	$(RUN_STAGE) 3_scan_replace $(BUILD_DIR)/3_scan_replace.odb \
	  $(BUILD_DIR)/2_floorplan.odb $(COMMON) $(FLOW_SCRIPTS)/scan_replace.tcl \
	  -- $(OPENROAD) $(FLOW_SCRIPTS)/scan_replace.tcl

pdn: scan_replace
	$(RUN_STAGE) 4_pdn $(BUILD_DIR)/4_pdn.odb \
	  $(BUILD_DIR)/3_scan_replace.odb $(COMMON) $(FLOW_SCRIPTS)/pdn.tcl \
	  -- $(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

global_place: pdn
	$(RUN_STAGE) 5_global_place $(BUILD_DIR)/5_global_place.odb \
	  $(BUILD_DIR)/4_pdn.odb $(COMMON) $(FLOW_SCRIPTS)/global_place.tcl \
	  -- $(OPENROAD) $(FLOW_SCRIPTS)/global_place.tcl

scan_stitch: global_place
	$(RUN_STAGE) 6_scan_stitch $(BUILD_DIR)/6_scan_stitch.odb \
	  $(BUILD_DIR)/5_global_place.odb $(COMMON) $(FLOW_SCRIPTS)/scan_stitch.tcl \
	  -- $(OPENROAD) $(FLOW_SCRIPTS)/scan_stitch.tcl

place: scan_stitch
	$(RUN_STAGE) 7_place $(BUILD_DIR)/7_place.odb \
	  $(BUILD_DIR)/6_scan_stitch.odb $(COMMON) $(FLOW_SCRIPTS)/place.tcl \
	  -- $(OPENROAD) $(FLOW_SCRIPTS)/place.tcl

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

CHECK_DB ?= $(BUILD_DIR)/7_place.odb

check_floorplan: place
	CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(BUILD_DIR)/2_floorplan.odb \
	  timeout 20m $(OPENROAD) $(SCANRX_ROOT)/scripts/check_floorplan.tcl

route_probe: place
	timeout 60m $(OPENROAD) -log $(BUILD_DIR)/logs/route_probe.log $(FLOW_SCRIPTS)/route_probe.tcl

floorplan_image: place
	QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD) $(FLOW_SCRIPTS)/floorplan_image.tcl

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

cts route finish gds views:
	@echo "$@: stage not written yet" >&2
	@exit 1

clean_flow:
	rm -rf $(BUILD_DIR) $(ORFS_WORK)
