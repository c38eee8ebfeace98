# Project sign-off scripts

# Inputs
# CHECK_FROM = signoff times the layout and parasitics that signoff extracted. CHECK_FROM = latest takes the newest
# flow checkpoint of each level with parasitics estimated from placement, and every verdict then says so.
CHECK_FROM ?= signoff
CHECK_OUT ?= $(BUILD)/h_scripts
CHECK_PARTITIONS ?= u_port0 u_port1 u_port2 u_port3
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
CHECK_LEVELS := cfe_port cfe_top

# Cell and SRAM views of a corner, every flavour the flow may use
check_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT SLVT RVT,$(check_lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(check_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(check_lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(check_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(check_lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(check_lib_dir)/fakeram_256x64.lib $(check_lib_dir)/fakeram7_256x32.lib

# Netlist and parasitics of a level
ifeq ($(CHECK_FROM),signoff)
check_netlist = $(firstword $(wildcard $(BUILD)/signoff/$(1)/layout/final.v) $(BUILD)/$(1)/final.v)
check_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
check_estimate := 0
check_sources :=
else ifeq ($(CHECK_FROM),latest)
check_netlist = $(CHECK_OUT)/latest/$(1).v
check_spef = $(CHECK_OUT)/latest/$(1).spef
check_estimate := 1
check_sources = $(foreach level,$(CHECK_LEVELS),$(CHECK_OUT)/latest/$(level).v)
else
$(error CHECK_FROM must be signoff or latest)
endif

# Export the newest checkpoint of a level as a netlist with estimated parasitics
# One SPEF serves both corners, because the kit has one set of wire parasitics. The checkpoint is found when the
# recipe runs and is no prerequisite, since naming it would let make rebuild it through the flow's own rules.
check_latest_odb = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.odb)))
define check_export
$(CHECK_OUT)/latest/$(1).v: FORCE
	@mkdir -p $(CHECK_OUT)/latest
	@test -n "$(call check_latest_odb,$(1))" || { echo "checks: no checkpoint of $(1) under $(BUILD)/$(1)"; exit 1; }
	@echo "checks: exporting $(call check_latest_odb,$(1)) as $$@"
	@{ for lib in $(call check_libs,SS) $(wildcard $(BUILD)/cfe_port/views/cfe_port_ss.lib); do echo "read_liberty $$$$lib"; done; \
	  echo "read_db $(call check_latest_odb,$(1))"; \
	  echo "source $(FLOW_HOME)/platforms/asap7/setRC.tcl"; \
	  echo "write_verilog $$@"; \
	  echo "estimate_parasitics -placement -spef_file $(CHECK_OUT)/latest/$(1).spef"; } > $(CHECK_OUT)/latest/$(1).export.tcl
	@openroad -exit -no_init -threads 2 $(CHECK_OUT)/latest/$(1).export.tcl > $(CHECK_OUT)/latest/$(1).export.log 2>&1 || \
	  { tail -n 20 $(CHECK_OUT)/latest/$(1).export.log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_export,$(level))))

# Session settings of a level, corner and mode
check_env = LEVEL=$(1) CORNER=$(2) MODE=$(3) SDC=constraints/$(1).$(3).sdc LIBS="$(call check_libs,$(2))" \
  PORT_NETLIST=$(call check_netlist,cfe_port) PORT_SPEF=$(call check_spef,cfe_port,$(2)) \
  TOP_NETLIST=$(call check_netlist,cfe_top) TOP_SPEF=$(call check_spef,cfe_top,$(2)) \
  PARTITIONS="$(CHECK_PARTITIONS)" ESTIMATE=$(check_estimate)

# Run a script with its log, showing its own lines only
check_run = @mkdir -p $(CHECK_OUT)/reports && set -o pipefail && \
  $(1) 2>&1 | tee $(CHECK_OUT)/reports/$(2).log | awk '!/^(Warning|OpenSTA|License|This |under |$$)/'

# Capture skew of each level at each corner
# Each run writes its table afresh, so the report never reads one left by an earlier run.
capture_table = $(CHECK_OUT)/reports/capture_skew_$(1)_$(2).tsv
capture_skew_run = rm -f $(call capture_table,$(1),$(2)) && env $(call check_env,$(1),$(2),func) \
  REPORT=$(CHECK_OUT)/reports/capture_skew_$(1)_$(2).txt TABLE=$(call capture_table,$(1),$(2)) \
  sta -no_init -exit scripts/capture_skew.tcl
define check_capture_skew
check-capture-skew-$(1)-$(2): $(check_sources)
	$$(call check_run,$(call capture_skew_run,$(1),$(2)),capture_skew_$(1)_$(2))
check-capture-skew: check-capture-skew-$(1)-$(2)

# Let a missed limit through to the report, which judges the same table
capture-table-$(1)-$(2): $(check_sources)
	$$(call check_run,$(call capture_skew_run,$(1),$(2)),capture_skew_$(1)_$(2)) || \
	  echo "capture-report: capture_skew failed on $(1) at $(2), the report judges what its table holds"
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_capture_skew,$(level),$(corner)))))

# Capture skew report of each level, both corners per port
define capture_report
capture-report-$(1): $(foreach corner,$(CHECK_CORNERS),capture-table-$(1)-$(corner))
	$$(call check_run,env LEVEL=$(1) REPORT=$(CHECK_OUT)/reports/capture_report_$(1).txt \
	  TABLES="$(foreach corner,$(CHECK_CORNERS),$(call capture_table,$(1),$(corner)))" \
	  tclsh scripts/capture_report.tcl,capture_report_$(1))
capture-report: capture-report-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call capture_report,$(level))))

# Clock insertion across the hierarchy at each corner
define check_clock_insertion
check-clock-insertion-$(1): $(check_sources)
	$$(call check_run,env $(call check_env,cfe_top,$(1),func) REPORT=$(CHECK_OUT)/reports/clock_insertion_$(1).txt \
	  sta -no_init -exit scripts/clock_insertion.tcl,clock_insertion_$(1))
check-clock-insertion: check-clock-insertion-$(1)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_clock_insertion,$(corner))))

# Flat timing of the top in each mode and corner
define check_flat_timing
check-flat-timing-$(1)-$(2): $(check_sources)
	$$(call check_run,env $(call check_env,cfe_top,$(2),$(1)) REPORT=$(CHECK_OUT)/reports/flat_timing_$(1)_$(2).txt \
	  sta -no_init -exit scripts/flat_timing.tcl,flat_timing_$(1)_$(2))
check-flat-timing: check-flat-timing-$(1)-$(2)
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call check_flat_timing,$(mode),$(corner)))))

# Vt mix of both levels and the whole
check-vt-mix: $(check_sources)
	$(call check_run,env $(call check_env,cfe_top,SS,func) REPORT=$(CHECK_OUT)/reports/vt_mix.txt \
	  sta -no_init -exit scripts/vt_mix.tcl,vt_mix)

# Reset simulation of the RTL, then of the netlists
check-reset-sim: $(check_sources)
	$(call check_run,env PARTITIONS="$(CHECK_PARTITIONS)" TOP_NETLIST=$(call check_netlist,cfe_top) \
	  PORT_NETLIST=$(call check_netlist,cfe_port) RESET_SIM_OUT=$(CHECK_OUT)/reset_sim scripts/reset_sim.sh rtl netlist,reset_sim)

# Scan shift through every chain of each level
define check_scan_shift
check-scan-shift-$(1): $(check_sources)
	$$(call check_run,env LEVEL=$(1) LIBS="$(call check_libs,SS)" TOP_NETLIST=$(call check_netlist,cfe_top) \
	  PORT_NETLIST=$(call check_netlist,cfe_port) SCAN_SHIFT_OUT=$(CHECK_OUT)/scan_shift/$(1) scripts/scan_shift.sh,scan_shift_$(1))
check-scan-shift: check-scan-shift-$(1)
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call check_scan_shift,$(level))))

# Show that the scan shift sees functional data and wrong cell models
# The leak case fails only because rx_ctrl[1] toggles, so it must pass with the functional inputs held at 0. Each run
# counts only when it ends with its own verdict line.
scan_shift_case_env = LEVEL=cfe_port LIBS="$(call check_libs,SS)" PORT_NETLIST=tests/cases/scan_shift_leak_port.v
scan_shift_case_libs = $(call check_libs,SS) tests/cases/scan_shift_rising_sdfl.lib
define scan_shift_case
	@echo "check-scan-shift-bad: $(1), expecting $(3)"
	@env $(scan_shift_case_env) $(2) SCAN_SHIFT_OUT=$(CHECK_OUT)/bad/scan_shift_$(1) scripts/scan_shift.sh \
	  > $(CHECK_OUT)/bad/scan_shift_$(1).log 2>&1; \
	grep -E '^scan_shift: (PASS|FAIL)' $(CHECK_OUT)/bad/scan_shift_$(1).log | tail -n 1; \
	if ! grep -qxF 'scan_shift: $(3)' $(CHECK_OUT)/bad/scan_shift_$(1).log; then \
	  echo "check-scan-shift-bad: FAIL ($(1) did not end with $(3), see $(CHECK_OUT)/bad/scan_shift_$(1).log)"; exit 1; fi
endef
check-scan-shift-bad:
	@mkdir -p $(CHECK_OUT)/bad
	$(call scan_shift_case,leak,,FAIL (pattern did not arrive in order))
	$(call scan_shift_case,leak_held,SCAN_SHIFT_INPUTS=zero,PASS)
	$(call scan_shift_case,rising_sdfl,LIBS="$(scan_shift_case_libs)",FAIL (cell models do not behave as the cells))
	@echo "check-scan-shift-bad: PASS"
.PHONY: check-scan-shift-bad

# Show that the capture report fails on a faulty table
# The good tables must pass, so that each bad case fails on its own fault. A case counts only when the report's
# exit status, its verdict and the line naming the fault all agree.
define capture_report_case
	@echo "check-capture-report-bad: $(1), expecting $(3)"
	@env LEVEL=cfe_port REPORT=$(CHECK_OUT)/bad/capture_report_$(1).txt \
	  TABLES="tests/cases/capture_table_$(2)SS.tsv tests/cases/capture_table_FF.tsv" tclsh scripts/capture_report.tcl \
	  > $(CHECK_OUT)/bad/capture_report_$(1).log 2>&1; status=$$?; \
	grep -E '^capture_report: cfe_port: ' $(CHECK_OUT)/bad/capture_report_$(1).log | tail -n 1; \
	if [ "$(3)" = PASS ]; then expected=0; else expected=1; fi; \
	if [ $$status -ne $$expected ] || ! grep -q '^capture_report: cfe_port: $(3)' $(CHECK_OUT)/bad/capture_report_$(1).log || \
	  ! grep -qF '$(4)' $(CHECK_OUT)/bad/capture_report_$(1).log; then \
	  echo "check-capture-report-bad: FAIL ($(1) did not end with $(3) on its fault, see $(CHECK_OUT)/bad/capture_report_$(1).log)"; \
	  exit 1; fi
endef
check-capture-report-bad:
	@mkdir -p $(CHECK_OUT)/bad
	$(call capture_report_case,good,,PASS,report in)
	$(call capture_report_case,missing_input,missing_input_,FAIL,SS: no fall-edge capture row for rx_ctrl[1])
	$(call capture_report_case,missing_edge,missing_edge_,FAIL,SS: no fall-edge capture row for rx_data[5])
	$(call capture_report_case,unparsed,unparsed_,FAIL,line 12: not understood: input rx_clk rx_data[3] rise)
	$(call capture_report_case,truncated,truncated_,FAIL,has no end line)
	$(call capture_report_case,wide,wide_,FAIL,rx_clk  SS rise late  spread  46.0 ps (limit 40 ps) FAIL)
	@echo "check-capture-report-bad: PASS"
.PHONY: check-capture-report-bad

checks: capture-report check-clock-insertion check-flat-timing check-vt-mix check-reset-sim check-scan-shift

# Show that each script fails on its bad case
# The cases have no parasitics, so they run as estimates on an empty SPEF. A case counts only when its script
# gives a FAIL verdict of its own, not one for an input that it cannot read.
check_bad_spef = $(CHECK_OUT)/bad/empty.spef
check_bad_env = LEVEL=$(1) CORNER=SS MODE=func SDC=constraints/$(1).func.sdc LIBS="$(call check_libs,SS)" \
  PORT_NETLIST=tests/cases/bad_port.v PORT_SPEF=$(check_bad_spef) TOP_NETLIST=tests/cases/bad_top.v \
  TOP_SPEF=$(check_bad_spef) PARTITIONS="u_port0 u_port1 u_port2 u_port3" ESTIMATE=1
define check_bad
	@echo "checks-bad: $(1) on its bad case"
	@set -o pipefail; if $(2) > $(CHECK_OUT)/bad/$(1).log 2>&1; then \
	  echo "checks-bad: $(1) passed its bad case"; exit 1; fi; \
	grep -E '^$(1): .*FAIL' $(CHECK_OUT)/bad/$(1).log | tail -n 1; \
	if grep -q 'FAIL (cannot run)' $(CHECK_OUT)/bad/$(1).log || ! grep -Eq '^$(1): .*FAIL' $(CHECK_OUT)/bad/$(1).log; then \
	  echo "checks-bad: $(1) failed for another reason, see $(CHECK_OUT)/bad/$(1).log"; exit 1; fi
endef
checks-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@printf '%s\n' '*SPEF "ieee 1481-1999"' '*DESIGN "bad"' '*DATE "none"' '*VENDOR "none"' '*PROGRAM "none"' \
	  '*VERSION "1.0"' '*DESIGN_FLOW "NAME_SCOPE LOCAL"' '*DIVIDER /' '*DELIMITER :' '*BUS_DELIMITER []' \
	  '*T_UNIT 1 PS' '*C_UNIT 1 FF' '*R_UNIT 1 KOHM' '*L_UNIT 1 HENRY' '' \
	  '*D_NET low 0' '*CONN' '*I tie_low:L O' '*END' > $(check_bad_spef)
	$(call check_bad,capture_skew,env $(call check_bad_env,cfe_port) REPORT=$(CHECK_OUT)/bad/capture_skew.txt \
	  sta -no_init -exit scripts/capture_skew.tcl)
	$(call check_bad,clock_insertion,env $(call check_bad_env,cfe_top) REPORT=$(CHECK_OUT)/bad/clock_insertion.txt \
	  sta -no_init -exit scripts/clock_insertion.tcl)
	$(call check_bad,flat_timing,env $(call check_bad_env,cfe_top) REPORT=$(CHECK_OUT)/bad/flat_timing.txt \
	  sta -no_init -exit scripts/flat_timing.tcl)
	$(call check_bad,vt_mix,env $(call check_bad_env,cfe_top) REPORT=$(CHECK_OUT)/bad/vt_mix.txt \
	  sta -no_init -exit scripts/vt_mix.tcl)
	$(call check_bad,reset_sim,env TOP_NETLIST=tests/cases/bad_top.v PORT_NETLIST=tests/cases/bad_port.v \
	  RESET_SIM_OUT=$(CHECK_OUT)/bad/reset_sim scripts/reset_sim.sh netlist)
	$(call check_bad,scan_shift,env LEVEL=cfe_port LIBS="$(call check_libs,SS)" PORT_NETLIST=tests/cases/bad_port.v \
	  SCAN_SHIFT_OUT=$(CHECK_OUT)/bad/scan_shift scripts/scan_shift.sh)
	@$(MAKE) -s check-scan-shift-bad CHECK_OUT=$(CHECK_OUT)
	@$(MAKE) -s check-capture-report-bad CHECK_OUT=$(CHECK_OUT)
	@echo "checks-bad: every script failed its bad case, as it must"

.PHONY: checks checks-bad check-capture-skew capture-report check-clock-insertion check-flat-timing check-vt-mix \
  check-reset-sim check-scan-shift $(foreach level,$(CHECK_LEVELS),check-scan-shift-$(level)) \
  $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),check-capture-skew-$(level)-$(corner))) \
  $(foreach level,$(CHECK_LEVELS),capture-report-$(level) \
    $(foreach corner,$(CHECK_CORNERS),capture-table-$(level)-$(corner))) \
  $(foreach corner,$(CHECK_CORNERS),check-clock-insertion-$(corner)) \
  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-flat-timing-$(mode)-$(corner)))

# Wire R and C of the routed top against its extraction at SS
# A measurement for the flow's wire settings, with no verdict of its own.
wire_rc_layout = $(BUILD)/signoff/cfe_top/layout
wire-rc:
	@mkdir -p $(CHECK_OUT)/reports
	ODB=$(wire_rc_layout)/final.odb REPORT=$(CHECK_OUT)/reports/wire_boxes.txt \
	  openroad -exit -no_init -threads 2 scripts/wire_rc.tcl > $(CHECK_OUT)/reports/wire_boxes.log 2>&1 || \
	  { tail -n 20 $(CHECK_OUT)/reports/wire_boxes.log; exit 1; }
	python3 scripts/wire_rc.py --def $(wire_rc_layout)/final.def --spef $(BUILD)/signoff/cfe_top/parasitics/SS.spef \
	  --boxes $(CHECK_OUT)/reports/wire_boxes.txt --report $(CHECK_OUT)/reports/wire_rc.txt
.PHONY: wire-rc

# SRAM views for the sign-off's power
# The sign-off adds the specification's power of each SRAM to its Liberty power, so its views come without their
# power groups and the specification's figures are the SRAMs' whole power.
sram_power_libs := $(BUILD)/sram_power/fakeram_256x64.lib $(BUILD)/sram_power/fakeram7_256x32.lib
$(BUILD)/sram_power/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/sram_power_views.py
	@mkdir -p $(dir $@)
	python3 scripts/sram_power_views.py $< $@
sram-power-views: $(sram_power_libs)

# Show that the copy fails on a view that it can't strip
sram-power-views-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@if python3 scripts/sram_power_views.py tests/cases/sram_power_no_leakage.lib $(CHECK_OUT)/bad/sram_power.lib \
	  > $(CHECK_OUT)/bad/sram_power.log 2>&1; then echo "sram-power-views-bad: the view without leakage was copied"; exit 1; fi
	@grep -q '^sram_power_views: FAIL' $(CHECK_OUT)/bad/sram_power.log || \
	  { echo "sram-power-views-bad: failed for another reason"; cat $(CHECK_OUT)/bad/sram_power.log; exit 1; }
	@echo "sram-power-views-bad: PASS ($$(cat $(CHECK_OUT)/bad/sram_power.log))"
checks-bad: sram-power-views-bad
.PHONY: sram-power-views sram-power-views-bad

# Placement and global-route estimates of the top against its detailed route's extraction
# A measurement for the flow's wire settings, with no verdict of its own. All three read the routed netlist.
estimate_compare_stem = $(CHECK_OUT)/estimate/cfe_top
define estimate_compare_run
	env $(call backend_env,cfe_top) INPUT=$(BUILD)/cfe_top/$(1) PARASITICS=$(2) SPEF=$(BUILD)/cfe_top/reports/drt.spef \
	  OUT=$(estimate_compare_stem).$(2) LIST=$(estimate_compare_stem) \
	  openroad -exit -no_init -threads 4 scripts/estimate_compare.tcl > $(estimate_compare_stem).$(2).log 2>&1 || \
	  { tail -n 20 $(estimate_compare_stem).$(2).log; exit 1; }
endef
estimate-compare:
	@mkdir -p $(CHECK_OUT)/estimate
	$(call estimate_compare_run,9_drt.odb,spef)
	$(call estimate_compare_run,9_drt.odb,placement)
	$(call estimate_compare_run,8_grt.odb,global_route)
	@mkdir -p $(CHECK_OUT)/reports
	python3 scripts/estimate_compare.py $(estimate_compare_stem) $(CHECK_OUT)/reports/estimate_compare.txt
.PHONY: estimate-compare

# Hold buffers of the top by stage and path class
# A measurement for the run record, with no verdict of its own.
hold_stages := 7_cts 7_shift 8_grt
define hold_classes_run
	env $(call backend_env,cfe_top) INPUT=$(BUILD)/cfe_top/$(1).odb REPORT=$(CHECK_OUT)/hold/$(1).txt \
	  openroad -exit -no_init -threads 4 scripts/hold_classes.tcl > $(CHECK_OUT)/hold/$(1).log 2>&1 || \
	  { tail -n 20 $(CHECK_OUT)/hold/$(1).log; exit 1; }
endef
hold-classes:
	@mkdir -p $(CHECK_OUT)/hold $(CHECK_OUT)/reports
	$(call hold_classes_run,7_cts)
	$(call hold_classes_run,7_shift)
	$(call hold_classes_run,8_grt)
	python3 scripts/hold_classes.py $(CHECK_OUT)/reports/hold_classes.txt \
	  $(foreach stage,$(hold_stages),$(stage)=$(CHECK_OUT)/hold/$(stage).txt)
.PHONY: hold-classes

# Power of the top at TT in the workload by group, unit and register group
# A measurement for the run record, with no verdict of its own. It fails only when the top's own cells do not
# sum to the sign-off's total less its macros.
power_breakdown_netlist = $(firstword $(wildcard $(BUILD)/signoff/cfe_top/layout/final.v) $(BUILD)/cfe_top/final.v)
power-breakdown:
	@mkdir -p $(CHECK_OUT)/reports
	python3 scripts/power_breakdown.py --signoff $(BUILD)/signoff/cfe_top --netlist $(power_breakdown_netlist) \
	  $(CHECK_OUT)/reports/power_breakdown.txt

# Show that the breakdown fails on a power table that it can't read
# The table is read first, so each case fails on its own fault whatever the build holds.
define power_breakdown_case
	@echo "power-breakdown-bad: $(1), expecting $(2)"
	@if python3 scripts/power_breakdown.py --instances tests/cases/power_breakdown_$(1).tsv \
	  $(CHECK_OUT)/bad/power_breakdown_$(1).txt > $(CHECK_OUT)/bad/power_breakdown_$(1).log 2>&1; then \
	  echo "power-breakdown-bad: FAIL ($(1) was read)"; exit 1; fi
	@grep '^power_breakdown: FAIL' $(CHECK_OUT)/bad/power_breakdown_$(1).log
	@grep -qF '$(2)' $(CHECK_OUT)/bad/power_breakdown_$(1).log || \
	  { echo "power-breakdown-bad: FAIL ($(1) failed for another reason)"; exit 1; }
endef
power-breakdown-bad:
	@mkdir -p $(CHECK_OUT)/bad
	$(call power_breakdown_case,no_leakage,no column leakage_w)
	$(call power_breakdown_case,unparsed,line 4: not understood)
	@echo "power-breakdown-bad: PASS"
.PHONY: power-breakdown power-breakdown-bad
