# flow targets

FLOW_LEVELS := cfe_port cfe_top

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
flow_libs = $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
FLOW_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
FLOW_SRAMS := fakeram_256x64 fakeram7_256x32

# Synthesis settings
# LVT is named first, so flops and clock buffers are LVT. The clock gate that the RTL names is RVT.
FLOW_SYNTH_LIBS := $(call flow_libs,LVT,SS)
FLOW_SYNTH_EXTRA := $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FLOW_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
FLOW_PERIOD_PS := 941

# Placement settings
# SLVT is there for repair, and its share of cells is reported after each stage. RVT flops and buffers are there
# for the ECO's hold swaps alone.
FLOW_PLACE_LIBS := $(call flow_libs,LVT,SS) $(call flow_libs,SLVT,SS) \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FLOW_PLACE_DONT_USE := $(FLOW_SYNTH_DONT_USE) *_ASAP7_75t_R

# Constraints
CFE_PORT_SDC ?= constraints/cfe_port.func.sdc
CFE_TOP_SDC ?= constraints/cfe_top.func.sdc

# Level inputs
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
cfe_port_SDC = $(CFE_PORT_SDC)
cfe_port_SHIFT_SDC := constraints/cfe_port.shift.sdc
cfe_port_BLACKBOXES :=
cfe_port_SYNTH_EXTRA := $(FLOW_SYNTH_EXTRA)
cfe_port_LEFS := $(FLOW_CELL_LEFS)
cfe_port_LIBS := $(FLOW_PLACE_LIBS)
cfe_top_SDC = $(CFE_TOP_SDC)
cfe_top_SHIFT_SDC := constraints/cfe_top.shift.sdc
cfe_top_BLACKBOXES := cfe_port
cfe_top_SYNTH_EXTRA := $(FLOW_SYNTH_EXTRA) $(foreach sram,$(FLOW_SRAMS),$(FLOW_LIB_DIR)/$(sram).lib)
cfe_top_LEFS := $(FLOW_CELL_LEFS) $(foreach sram,$(FLOW_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(BUILD)/cfe_port/views/cfe_port.lef
cfe_top_LIBS := $(FLOW_PLACE_LIBS) $(foreach sram,$(FLOW_SRAMS),$(FLOW_LIB_DIR)/$(sram).lib) \
  $(BUILD)/cfe_port/views/cfe_port_ss.lib

# Stage inputs beyond the previous checkpoint
# The views built by an earlier level count as inputs of every stage that reads them.
flow_views = $(filter $(BUILD)/%,$($(1)_LEFS) $($(1)_LIBS))
flow_synth_IN = $(FLOW_RTL) flow/synth.tcl
flow_floorplan_IN = flow/setup.tcl flow/floorplan.tcl flow/$(1).tcl $(call flow_views,$(1))
flow_pdn_IN = flow/setup.tcl flow/pdn.tcl flow/$(1).tcl $(call flow_views,$(1))
flow_global_place_IN = flow/setup.tcl flow/global_place.tcl flow/$(1).tcl $($(1)_SDC) $(call flow_views,$(1))
flow_scan_IN = flow/setup.tcl flow/scan.tcl flow/$(1).tcl $($(1)_SDC) $(call flow_views,$(1))
flow_place_IN = flow/setup.tcl flow/place.tcl flow/$(1).tcl $($(1)_SDC) $(call flow_views,$(1))

# Tool environment of a level
flow_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) \
  LEF_FILES="$($(1)_LEFS)" LIB_FILES="$($(1)_LIBS)" DONT_USE="$(FLOW_PLACE_DONT_USE)" SDC_FILE=$($(1)_SDC)
flow_synth_env = DESIGN=$(1) RESULT=$(BUILD)/$(1)/1_synth.v REPORT_DIR=$(BUILD)/$(1)/reports \
  RTL_FILES="$(FLOW_RTL)" BLACKBOXES="$($(1)_BLACKBOXES)" THREADS=$(FLOW_THREADS) \
  LIB_SYNTH="$(FLOW_SYNTH_LIBS)" LIB_EXTRA="$($(1)_SYNTH_EXTRA)" DONT_USE="$(FLOW_SYNTH_DONT_USE)" \
  CLOCK_PERIOD_PS=$(FLOW_PERIOD_PS) ABC_DRIVER=BUFx2_ASAP7_75t_L ABC_LOAD_FF=3.898 \
  TIEHI="TIEHIx1_ASAP7_75t_L H" TIELO="TIELOx1_ASAP7_75t_L L" MIN_BUFFER="BUFx2_ASAP7_75t_L A Y"

# Rewrite a stage's stamp only when the content of its inputs or settings changes
# Make then compares dates of the stamp and the checkpoint, so a touched but unchanged input reruns nothing.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Run a tool with its log, run time and peak memory
flow_run = @echo "flow: $(1) $(2)" && mkdir -p $(BUILD)/$(1)/logs && set -o pipefail && \
  /usr/bin/time -f '$(2): %e s, %M kB peak' -o $(BUILD)/$(1)/logs/$(2).time $(3) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log && \
  cat $(BUILD)/$(1)/logs/$(2).time

# Stage rules of a level
define flow_level
$(BUILD)/$(1)/1_synth.sha256: $(call flow_synth_IN,$(1)) FORCE
	$$(call flow_stamp,$(call flow_synth_env,$(1)))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sha256
	$$(call flow_run,$(1),1_synth,env TMPDIR=/tmp $(call flow_synth_env,$(1)) yosys -q -l $(BUILD)/$(1)/logs/1_synth.yosys.log -c flow/synth.tcl)
$(1)-synth: $(BUILD)/$(1)/1_synth.v

$(BUILD)/$(1)/2_floorplan.sha256: $(BUILD)/$(1)/1_synth.v $(call flow_floorplan_IN,$(1)) FORCE
	$$(call flow_stamp,$(call flow_env,$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sha256
	$$(call flow_run,$(1),2_floorplan,env $(call flow_env,$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v RESULT=$$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/floorplan.tcl)
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb

$(BUILD)/$(1)/3_pdn.sha256: $(BUILD)/$(1)/2_floorplan.odb $(call flow_pdn_IN,$(1)) FORCE
	$$(call flow_stamp,$(call flow_env,$(1)))
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.sha256
	$$(call flow_run,$(1),3_pdn,env $(call flow_env,$(1)) INPUT=$(BUILD)/$(1)/2_floorplan.odb RESULT=$$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/pdn.tcl)
$(1)-pdn: $(BUILD)/$(1)/3_pdn.odb

$(BUILD)/$(1)/4_global_place.sha256: $(BUILD)/$(1)/3_pdn.odb $(call flow_global_place_IN,$(1)) FORCE
	$$(call flow_stamp,$(call flow_env,$(1)))
$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/4_global_place.sha256
	$$(call flow_run,$(1),4_global_place,env $(call flow_env,$(1)) INPUT=$(BUILD)/$(1)/3_pdn.odb RESULT=$$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/global_place.tcl)
$(1)-global_place: $(BUILD)/$(1)/4_global_place.odb

$(BUILD)/$(1)/5_scan.sha256: $(BUILD)/$(1)/4_global_place.odb $(call flow_scan_IN,$(1)) FORCE
	$$(call flow_stamp,$(call flow_env,$(1)))
$(BUILD)/$(1)/5_scan.odb: $(BUILD)/$(1)/5_scan.sha256
	$$(call flow_run,$(1),5_scan,env $(call flow_env,$(1)) INPUT=$(BUILD)/$(1)/4_global_place.odb RESULT=$$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/scan.tcl)
$(1)-scan: $(BUILD)/$(1)/5_scan.odb

$(BUILD)/$(1)/6_place.sha256: $(BUILD)/$(1)/5_scan.odb $(call flow_place_IN,$(1)) FORCE
	$$(call flow_stamp,$(call flow_env,$(1)))
$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/6_place.sha256
	$$(call flow_run,$(1),6_place,env $(call flow_env,$(1)) INPUT=$(BUILD)/$(1)/5_scan.odb RESULT=$$@ \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/place.tcl)
$(1)-place: $(BUILD)/$(1)/6_place.odb

$(1)-check: $(BUILD)/$(1)/6_place.odb
	$$(call flow_run,$(1),check_floorplan,env DESIGN=$(1) CHECK_DB=$$< SETTINGS=flow/$(1).tcl \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl)

# The same check on the routed layout, whose utilization counts the trees and repair buffers
# The layout is no prerequisite, so that the check never starts the flow's stages.
$(1)-check-final: FORCE
	@test -f $(BUILD)/$(1)/final.odb || { echo "flow: no routed layout of $(1)"; exit 1; }
	$$(call flow_run,$(1),check_floorplan_final,env DESIGN=$(1) CHECK_DB=$(BUILD)/$(1)/final.odb SETTINGS=flow/$(1).tcl \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global_place $(1)-scan $(1)-place $(1)-check $(1)-check-final
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The routed top's check on bad settings, which it must reject with the expected line
# Arguments: case name, settings file, expected FAIL line as a grep pattern.
COMMA := ,
define check_floorplan_bad
	@echo "flow: cfe_top check_floorplan on $(2)"
	@if env DESIGN=cfe_top CHECK_DB=$(BUILD)/cfe_top/final.odb SETTINGS=$(2) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(BUILD)/cfe_top/logs/check_floorplan_bad_$(1).log 2>&1 && \
	    ! grep -q "check_floorplan: FAIL" $(BUILD)/cfe_top/logs/check_floorplan_bad_$(1).log; then \
	  echo "flow: check_floorplan passed the bad $(1) case"; exit 1; \
	elif ! grep -q "$(3)" $(BUILD)/cfe_top/logs/check_floorplan_bad_$(1).log; then \
	  echo "flow: check_floorplan failed the bad $(1) case for another reason"; exit 1; \
	else echo "flow: check_floorplan rejects the bad $(1) case"; fi
endef

# A strip narrower than the rows that hold the rx pins' buffers, and route-17's taller die
cfe_top-check-final-bad: FORCE
	@test -f $(BUILD)/cfe_top/final.odb || { echo "flow: no routed layout of cfe_top"; exit 1; }
	$(call check_floorplan_bad,strip,tests/cases/check_floorplan_bad_strip.tcl,FAIL  buffers of [1-9][0-9]* south partition pins in the 0.27 um strip)
	$(call check_floorplan_bad,outline,tests/cases/check_floorplan_bad_outline.tcl,FAIL  die 272.160 x 197.100 um$(COMMA) outline 272.160 x 212.760 um)
.PHONY: cfe_top-check-final-bad

# Partition views for the top
# The views come from the placed partition, timed at the slow corner in a session of their own.
$(BUILD)/cfe_port/abstract.sha256: $(BUILD)/cfe_port/6_place.odb flow/setup.tcl flow/abstract.tcl $(CFE_PORT_SDC) FORCE
	$(call flow_stamp,$(call flow_env,cfe_port))
$(BUILD)/cfe_port/cfe_port.lef $(BUILD)/cfe_port/cfe_port_slow.lib &: $(BUILD)/cfe_port/abstract.sha256
	$(call flow_run,cfe_port,7_abstract,env $(call flow_env,cfe_port) INPUT=$(BUILD)/cfe_port/6_place.odb \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/abstract.tcl)
cfe_port-abstract: $(BUILD)/cfe_port/cfe_port.lef $(BUILD)/cfe_port/cfe_port_slow.lib

# Layout pictures
# The GUI renders offscreen, and the picture is reduced to 16 colours to stay small.
runs/%_place.png: $(BUILD)/%/6_place.odb flow/picture.tcl
	@mkdir -p -m 700 $(BUILD)/flow/xdg
	$(call flow_run,$*,picture,env INPUT=$< RESULT=$(BUILD)/$*/6_place.png QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(abspath $(BUILD)/flow/xdg) openroad -no_init -gui -threads $(FLOW_THREADS) flow/picture.tcl)
	convert $(BUILD)/$*/6_place.png -colors 16 PNG8:$@
cfe_port-picture: runs/cfe_port_place.png
cfe_top-picture: runs/cfe_top_place.png

# Targets across levels
synth: cfe_port-synth cfe_top-synth
floorplan: cfe_port-floorplan cfe_top-floorplan
place: cfe_port-place cfe_top-place
pictures: cfe_port-picture cfe_top-picture
flow-check: cfe_port-check cfe_top-check

# Checks on every landing
# The bad settings case counts only when the check rejects it for the wrong pin edge.
flow-ci: $(BUILD)/cfe_port/5_scan.odb
	$(call flow_run,cfe_port,check_floorplan,env DESIGN=cfe_port CHECK_DB=$< SETTINGS=flow/cfe_port.tcl \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl)
	@echo "flow: cfe_port check_floorplan on tests/cases/check_floorplan_bad_side.tcl"
	@if env DESIGN=cfe_port CHECK_DB=$< SETTINGS=tests/cases/check_floorplan_bad_side.tcl \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl > $(BUILD)/cfe_port/logs/check_floorplan_bad.log 2>&1; then \
	  echo "flow-ci: check_floorplan passed the bad case"; exit 1; \
	elif ! grep -q "FAIL  every pin on its planned edge {rx_clk on south, planned north}" $(BUILD)/cfe_port/logs/check_floorplan_bad.log; then \
	  echo "flow-ci: check_floorplan failed the bad case for another reason"; exit 1; \
	else echo "flow-ci: check_floorplan rejects the bad case"; fi

FORCE:
.PHONY: synth floorplan place pictures flow-check flow-ci cfe_port-abstract cfe_port-picture cfe_top-picture FORCE
