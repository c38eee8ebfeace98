# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := cfe_port cfe_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))

# Files of a level
# The port budgets that count from the registers' mean clock arrival differ by corner once resolved, so there is
# one stand-alone SDC for each corner and mode. Each corner has an early and a late timing view, to be read as the
# minimum and maximum library under the reader's own derates (flow/view_model.tcl).
handoff_views = $(1).lef $(1).v $(1).spef
handoff_early = $(foreach corner,ss tt ff,$(1)_$(corner)_early.lib)
handoff_late = $(foreach corner,ss tt ff,$(1)_$(corner)_late.lib)
handoff_sdcs = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(1)_$(call handoff_lower,$(corner)).$(mode).sdc))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(call handoff_views,$(1)) $(call handoff_early,$(1)) \
  $(call handoff_late,$(1)) $(call handoff_sdcs,$(1)))
handoff_reports = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_DIR)/check/$(1)_$(call handoff_lower,$(corner)).$(mode).txt))

# Views of a corner as the flow built the level, and as the hand-off gives them
# The top's own constraints read the partition's early view of the same corner as its one view, as the top's
# sign-off does, and derate it late by 1.16 (the top's constraints). The pair of a level is its early and late
# view, read as the minimum and maximum library.
handoff_flow_libs = $(call check_libs,$(2)) $(if $(filter cfe_top,$(1)),$(BUILD)/cfe_port/views/cfe_port_$(call handoff_lower,$(2)).lib)
handoff_libs = $(call check_libs,$(2)) $(if $(filter cfe_top,$(1)),$(HANDOFF_DIR)/cfe_port/cfe_port_$(call handoff_lower,$(2))_early.lib)
handoff_pair = $(addprefix $(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(2))_,early.lib late.lib)
handoff_pair_libs = $(addprefix min=,$(firstword $(call handoff_pair,$(1),$(2)))) $(addprefix max=,$(lastword $(call handoff_pair,$(1),$(2))))

# Run a script with its log, showing its own lines only
handoff_pipe = $(1) 2>&1 | tee $(HANDOFF_DIR)/check/logs/$(2).log | awk '/^(handoff_sdc|handoff_check|liberty_check|liberty_arcs|view_wrapper|Error|\[ERROR)/'
handoff_run = @mkdir -p $(HANDOFF_DIR)/check/logs && set -o pipefail && $(call handoff_pipe,$(1),$(2))

# Copy the layout and the views that the flow writes
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_views,$(1)) $(call handoff_late,$(1))): $(HANDOFF_DIR)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@

# The early view is the flow's view of the corner, renamed as a library
$(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_early,$(1))): $(HANDOFF_DIR)/$(1)/$(1)_%_early.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	sed '1s/^library ($(1)_$$*) {$$$$/library ($(1)_$$*_early) {/' $$< > $$@
	@head -n 1 $$@ | grep -qx 'library ($(1)_$$*_early) {' || { rm -f $$@; echo "handoff: $$< has no library line to rename"; exit 1; }

# Check that the six timing views have the same pins and arcs
$(HANDOFF_DIR)/check/$(1)_arcs.txt: $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_early,$(1)) $(call handoff_late,$(1))) scripts/liberty_arcs.tcl
	$$(call handoff_run,env LEVEL=$(1) LIBS="$$(filter %.lib,$$^)" REPORT=$$@ tclsh scripts/liberty_arcs.tcl,liberty_arcs_$(1)) || \
	  { mv -f $$@ $$@.failed 2>/dev/null; exit 1; }

$(1)-handoff: $(call handoff_files,$(1)) $(call handoff_reports,$(1)) $(HANDOFF_DIR)/check/$(1)_arcs.txt
	@echo "handoff: $(1) in $(HANDOFF_DIR)/$(1), its constraints and timing views checked"
.PHONY: $(1)-handoff
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Write the stand-alone constraints of a corner and mode, and the slack under the original ones
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(2)).$(3).sdc $(HANDOFF_DIR)/check/$(1)_$(call handoff_lower,$(2)).$(3).slack &: \
    $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/views/$(1).spef constraints/$(1).$(3).sdc scripts/handoff_sdc.tcl \
    $(call handoff_flow_libs,$(1),$(2))
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/check
	$$(call handoff_run,env LEVEL=$(1) MODE=$(3) CORNER=$(2) LIBS="$(call handoff_flow_libs,$(1),$(2))" \
	  DB=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/views/$(1).spef SDC=constraints/$(1).$(3).sdc \
	  OUTPUT=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(2)).$(3).sdc \
	  REFERENCE=$(HANDOFF_DIR)/check/$(1)_$(call handoff_lower,$(2)).$(3).slack FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -threads 2 scripts/handoff_sdc.tcl,handoff_sdc_$(1)_$(2)_$(3))

# Check it in a fresh session on the hand-off's netlist and parasitics
# A failed check's report is moved aside, so that make runs the check again.
$(HANDOFF_DIR)/check/$(1)_$(call handoff_lower,$(2)).$(3).txt: $(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(2)).$(3).sdc \
    $(HANDOFF_DIR)/check/$(1)_$(call handoff_lower,$(2)).$(3).slack $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).spef \
    scripts/handoff_check.tcl scripts/load_checks.tcl $(call handoff_libs,$(1),$(2))
	$$(call handoff_run,env LEVEL=$(1) MODE=$(3) CORNER=$(2) LIBS="$(call handoff_libs,$(1),$(2))" \
	  NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_lower,$(2)).$(3).sdc \
	  REFERENCE=$(HANDOFF_DIR)/check/$(1)_$(call handoff_lower,$(2)).$(3).slack REPORT=$$@ \
	  sta -no_init -exit scripts/handoff_check.tcl,handoff_check_$(1)_$(2)_$(3)) || \
	  { mv -f $$@ $$@.failed 2>/dev/null; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(level),$(corner),$(mode))))))

# Time each interface of the top flat, through the partition's pair of views, and through the top's own pair
# Each reads the top's stand-alone functional constraints of the corner and the hand-off's netlists and parasitics,
# and times each view under the reader's own derates alone (scripts/liberty_check.tcl).
LIBERTY_CHECK_CORNERS := SS FF
LIBERTY_TOP_CLASSES := rx_inputs out_outputs out_ready ahb scan_outputs
liberty_check_sdc = $(HANDOFF_DIR)/cfe_top/cfe_top_$(call handoff_lower,$(1)).func.sdc
liberty_check_inputs = $(call liberty_check_sdc,$(1)) $(addprefix $(HANDOFF_DIR)/,cfe_top/cfe_top.v cfe_top/cfe_top.spef \
  cfe_port/cfe_port.v cfe_port/cfe_port.spef) scripts/liberty_check.tcl
define liberty_check_corner
$(HANDOFF_DIR)/check/liberty_flat_$(1).txt: $(call liberty_check_inputs,$(1)) scripts/flat_timing.tcl scripts/load_checks.tcl
	$$(call handoff_run,env STEP=flat LEVEL=cfe_top MODE=func CORNER=$(1) SDC=$(call liberty_check_sdc,$(1)) \
	  LIBS="$(call check_libs,$(1))" PORT_NETLIST=$(HANDOFF_DIR)/cfe_port/cfe_port.v \
	  PORT_SPEF=$(HANDOFF_DIR)/cfe_port/cfe_port.spef TOP_NETLIST=$(HANDOFF_DIR)/cfe_top/cfe_top.v \
	  TOP_SPEF=$(HANDOFF_DIR)/cfe_top/cfe_top.spef PARTITIONS="$(CHECK_PARTITIONS)" ESTIMATE=0 OUTPUT=$$@ \
	  sta -no_init -exit scripts/liberty_check.tcl,liberty_check_flat_$(1)) || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/check/liberty_liberty_$(1).txt: $(call liberty_check_inputs,$(1)) scripts/handoff_check.tcl scripts/load_checks.tcl \
    $(call handoff_pair,cfe_port,$(1))
	$$(call handoff_run,env STEP=liberty LEVEL=cfe_top MODE=func CORNER=$(1) SDC=$(call liberty_check_sdc,$(1)) \
	  LIBS="$(call check_libs,$(1)) $(call handoff_pair_libs,cfe_port,$(1))" NETLIST=$(HANDOFF_DIR)/cfe_top/cfe_top.v \
	  SPEF=$(HANDOFF_DIR)/cfe_top/cfe_top.spef OUTPUT=$$@ \
	  sta -no_init -exit scripts/liberty_check.tcl,liberty_check_liberty_$(1)) || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/check/liberty_view_$(1).txt: $(call liberty_check_sdc,$(1)) $(HANDOFF_DIR)/cfe_top/cfe_top.v scripts/liberty_check.tcl \
    scripts/view_wrapper.tcl scripts/load_checks.tcl $(call handoff_pair,cfe_top,$(1))
	$$(call handoff_run,env STEP=view CORNER=$(1) SDC=$(call liberty_check_sdc,$(1)) \
	  LIBS="$(call check_libs,$(1)) $(call handoff_pair_libs,cfe_top,$(1))" TOP_NETLIST=$(HANDOFF_DIR)/cfe_top/cfe_top.v \
	  OUTPUT=$$@ sta -no_init -exit scripts/liberty_check.tcl,liberty_check_view_$(1)) || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(LIBERTY_CHECK_CORNERS),$(eval $(call liberty_check_corner,$(corner))))

liberty_check_flat = $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(HANDOFF_DIR)/check/liberty_flat_$(corner).txt)
liberty_check_liberty = $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(HANDOFF_DIR)/check/liberty_liberty_$(corner).txt)
liberty_check_view = $(foreach corner,$(LIBERTY_CHECK_CORNERS),$(HANDOFF_DIR)/check/liberty_view_$(corner).txt)
# Both comparisons run, and the target fails if either does.
handoff-liberty-check: $(liberty_check_flat) $(liberty_check_liberty) $(liberty_check_view)
	@mkdir -p $(HANDOFF_DIR)/check/logs && set -o pipefail && status=0; \
	  echo "handoff-liberty-check: the partition's early and late views in the top"; \
	  $(call handoff_pipe,env STEP=compare CORNER="$(LIBERTY_CHECK_CORNERS)" FLAT="$(liberty_check_flat)" \
	    LIBERTY="$(liberty_check_liberty)" REPORT=$(HANDOFF_DIR)/check/liberty_check.txt \
	    sta -no_init -exit scripts/liberty_check.tcl,liberty_check_compare) || status=1; \
	  echo "handoff-liberty-check: the top's early and late views at its ports"; \
	  $(call handoff_pipe,env STEP=compare CORNER="$(LIBERTY_CHECK_CORNERS)" FLAT="$(liberty_check_flat)" \
	    LIBERTY="$(liberty_check_view)" CLASSES="$(LIBERTY_TOP_CLASSES)" REPORT=$(HANDOFF_DIR)/check/liberty_top_check.txt \
	    sta -no_init -exit scripts/liberty_check.tcl,liberty_check_top_compare) || status=1; \
	  exit $$status

handoff: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff)
handoff-check: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_reports,$(level)))

# Show that each hand-off check fails on a wrong input
# The constraints cases are made from the partition's SS functional file, and the view cases from its SS and TT timing
# views. Each case counts only when its check ends with the FAIL verdict of that case. The view refinement's cases
# run on the partition's hand-off netlist and parasitics at SS.
handoff_bad_sdc = $(HANDOFF_DIR)/cfe_port/cfe_port_ss.func.sdc
handoff_bad_env = LEVEL=cfe_port MODE=func CORNER=SS LIBS="$(call handoff_libs,cfe_port,SS)" \
  NETLIST=$(HANDOFF_DIR)/cfe_port/cfe_port.v SPEF=$(HANDOFF_DIR)/cfe_port/cfe_port.spef \
  REFERENCE=$(HANDOFF_DIR)/check/cfe_port_ss.func.slack
define handoff_bad_case
	@echo "handoff-bad: $(1), expecting $(3)"
	@if env $(handoff_bad_env) SDC=$(2) REPORT=$(HANDOFF_DIR)/bad/$(1).txt sta -no_init -exit scripts/handoff_check.tcl \
	    > $(HANDOFF_DIR)/bad/$(1).log 2>&1; then \
	  echo "handoff-bad: FAIL ($(1) passed the check)"; exit 1; fi; \
	grep -E '^handoff_check: cfe_port func SS: FAIL' $(HANDOFF_DIR)/bad/$(1).log | tail -n 1; \
	if ! grep -q '^handoff_check: cfe_port func SS: FAIL ($(3)' $(HANDOFF_DIR)/bad/$(1).log; then \
	  echo "handoff-bad: FAIL ($(1) failed for another reason, see $(HANDOFF_DIR)/bad/$(1).log)"; exit 1; fi
endef
# A view case: the level's view of one side at SS moved by a sed script, timed by a step of the Liberty check and
# compared with the flat timing, which must fail on the class and check named.
# $(1) case, $(2) level, $(3) early or late, $(4) sed script, $(5) step, $(6) the step's inputs, $(7) the compare's
# class list, $(8) the pattern of the line that must be optimistic
define handoff_bad_views
	@sed -f tests/cases/$(4) $(HANDOFF_DIR)/$(2)/$(2)_ss_$(3).lib > $(HANDOFF_DIR)/bad/$(2)_ss_$(3).lib
	@test "$$(diff $(HANDOFF_DIR)/$(2)/$(2)_ss_$(3).lib $(HANDOFF_DIR)/bad/$(2)_ss_$(3).lib | grep -c '^>')" -gt 0 || \
	  { echo "handoff-bad: FAIL (the $(1) case changes nothing)"; exit 1; }
	@echo "handoff-bad: $(1), expecting optimistic figures"
	@if env STEP=$(5) LEVEL=cfe_top MODE=func CORNER=SS SDC=$(call liberty_check_sdc,SS) $(6) \
	    OUTPUT=$(HANDOFF_DIR)/bad/$(1)_SS.txt sta -no_init -exit scripts/liberty_check.tcl > $(HANDOFF_DIR)/bad/$(1).log 2>&1 && \
	  env STEP=compare CORNER=SS FLAT=$(HANDOFF_DIR)/check/liberty_flat_SS.txt LIBERTY=$(HANDOFF_DIR)/bad/$(1)_SS.txt $(7) \
	    REPORT=$(HANDOFF_DIR)/bad/$(1)_check.txt sta -no_init -exit scripts/liberty_check.tcl >> $(HANDOFF_DIR)/bad/$(1).log 2>&1; then \
	  echo "handoff-bad: FAIL ($(1) passed the check)"; exit 1; fi; \
	grep -E '^liberty_check: .*FAIL' $(HANDOFF_DIR)/bad/$(1).log | tail -n 1; \
	if ! grep -q '^liberty_check: .*: FAIL ([0-9]* figures optimistic' $(HANDOFF_DIR)/bad/$(1).log; then \
	  echo "handoff-bad: FAIL ($(1) failed for another reason, see $(HANDOFF_DIR)/bad/$(1).log)"; exit 1; fi
	@grep -q '^$(8) .*OPTIMISTIC' $(HANDOFF_DIR)/bad/$(1)_check.txt || \
	  { echo "handoff-bad: FAIL (the $(1) case did not fail on $(8))"; exit 1; }
endef
handoff-bad: $(handoff_bad_sdc) $(HANDOFF_DIR)/check/cfe_port_ss.func.txt tests/cases/handoff_bad_latency.sed \
    tests/cases/handoff_bad_name.sdc tests/cases/handoff_bad_liberty.sed tests/cases/handoff_bad_liberty_hold.sed \
    tests/cases/handoff_bad_arcs.sed $(addprefix $(HANDOFF_DIR)/cfe_port/,$(call handoff_early,cfe_port) $(call handoff_late,cfe_port)) \
    $(call handoff_pair,cfe_top,SS) $(HANDOFF_DIR)/check/liberty_flat_SS.txt $(call liberty_check_inputs,SS) \
    scripts/view_wrapper.tcl scripts/load_checks.tcl scripts/view_model_bad.tcl flow/view_model.tcl
	@mkdir -p $(HANDOFF_DIR)/bad
	@sed -f tests/cases/handoff_bad_latency.sed $(handoff_bad_sdc) > $(HANDOFF_DIR)/bad/latency.sdc
	@test "$$(diff $(handoff_bad_sdc) $(HANDOFF_DIR)/bad/latency.sdc | grep -c '^>')" = 1 || \
	  { echo "handoff-bad: FAIL (the latency case does not change exactly one line)"; exit 1; }
	@cat $(handoff_bad_sdc) tests/cases/handoff_bad_name.sdc > $(HANDOFF_DIR)/bad/name.sdc
	$(call handoff_bad_case,latency,$(HANDOFF_DIR)/bad/latency.sdc,[0-9]* items differ)
	@grep -q '^port *cell_ready *setup .*MISMATCH' $(HANDOFF_DIR)/bad/latency.txt || \
	  { echo "handoff-bad: FAIL (the latency case did not fail on cell_ready)"; exit 1; }
	$(call handoff_bad_case,name,$(HANDOFF_DIR)/bad/name.sdc,[0-9]* warnings reading)
	$(call handoff_bad_case,original,constraints/cfe_port.func.sdc,constraints not stand-alone)
	$(call handoff_bad_views,liberty,cfe_port,late,handoff_bad_liberty.sed,liberty,\
	  LIBS="$(call check_libs,SS) min=$(HANDOFF_DIR)/cfe_port/cfe_port_ss_early.lib max=$(HANDOFF_DIR)/bad/cfe_port_ss_late.lib" \
	  NETLIST=$(HANDOFF_DIR)/cfe_top/cfe_top.v SPEF=$(HANDOFF_DIR)/cfe_top/cfe_top.spef,,rx_inputs *SS *setup)
	$(call handoff_bad_views,liberty_hold,cfe_port,early,handoff_bad_liberty_hold.sed,liberty,\
	  LIBS="$(call check_libs,SS) min=$(HANDOFF_DIR)/bad/cfe_port_ss_early.lib max=$(HANDOFF_DIR)/cfe_port/cfe_port_ss_late.lib" \
	  NETLIST=$(HANDOFF_DIR)/cfe_top/cfe_top.v SPEF=$(HANDOFF_DIR)/cfe_top/cfe_top.spef,,rx_inputs *SS *hold)
	$(call handoff_bad_views,view,cfe_top,late,handoff_bad_liberty.sed,view,\
	  LIBS="$(call check_libs,SS) min=$(HANDOFF_DIR)/cfe_top/cfe_top_ss_early.lib max=$(HANDOFF_DIR)/bad/cfe_top_ss_late.lib" \
	  TOP_NETLIST=$(HANDOFF_DIR)/cfe_top/cfe_top.v,CLASSES="$(LIBERTY_TOP_CLASSES)",rx_inputs *SS *setup)
	@sed -f tests/cases/handoff_bad_arcs.sed $(HANDOFF_DIR)/cfe_port/cfe_port_tt_early.lib > $(HANDOFF_DIR)/bad/cfe_port_tt_early.lib
	@echo "handoff-bad: arcs, expecting missing arcs"
	@if env LEVEL=cfe_port LIBS="$(addprefix $(HANDOFF_DIR)/,cfe_port/cfe_port_ss_early.lib bad/cfe_port_tt_early.lib \
	    cfe_port/cfe_port_ff_early.lib $(addprefix cfe_port/,$(call handoff_late,cfe_port)))" \
	    REPORT=$(HANDOFF_DIR)/bad/arcs.txt tclsh scripts/liberty_arcs.tcl > $(HANDOFF_DIR)/bad/arcs.log 2>&1; then \
	  echo "handoff-bad: FAIL (arcs passed the check)"; exit 1; fi; \
	grep -E '^liberty_arcs: cfe_port: FAIL' $(HANDOFF_DIR)/bad/arcs.log; \
	if ! grep -q '^  missing: cell_ready related core_clk setup_rising' $(HANDOFF_DIR)/bad/arcs.txt; then \
	  echo "handoff-bad: FAIL (arcs failed for another reason, see $(HANDOFF_DIR)/bad/arcs.log)"; exit 1; fi
	@echo "handoff-bad: view refinement, expecting each case to stop it"
	@env LIBS="$(call check_libs,SS)" NETLIST=$(HANDOFF_DIR)/cfe_port/cfe_port.v SPEF=$(HANDOFF_DIR)/cfe_port/cfe_port.spef \
	    SDC=constraints/cfe_port.func.sdc OUT=$(HANDOFF_DIR)/bad sta -no_init -exit scripts/view_model_bad.tcl \
	    > $(HANDOFF_DIR)/bad/view_model.log 2>&1 || { grep '^view_model_bad:' $(HANDOFF_DIR)/bad/view_model.log; \
	  echo "handoff-bad: FAIL (view refinement, see $(HANDOFF_DIR)/bad/view_model.log)"; exit 1; }
	@grep '^view_model_bad:' $(HANDOFF_DIR)/bad/view_model.log
	@echo "handoff-bad: PASS (the checks failed every bad case, as they must)"

.PHONY: handoff handoff-check handoff-bad handoff-liberty-check
