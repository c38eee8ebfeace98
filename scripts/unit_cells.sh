#!/usr/bin/env bash
# Synthesized cells per unit
set -uo pipefail
cd "$(dirname "$0")/.."

# Stop with a failure verdict when a step cannot run
cannot_run() {
  echo "unit_cells: $1"
  echo "unit_cells: FAIL (cannot run)"
  exit 1
}

# Read the settings
OUT=${UNIT_CELLS_OUT:-build/h_scripts/unit_cells}
LEVELS=${*:-cfe_port cfe_top}
PORT_UNITS=${PORT_UNITS:-u_capture u_decode u_fifo u_crc u_parser u_table u_stamp u_strip u_cell_buffer u_regs u_rx_reset_sync}
TOP_UNITS=${TOP_UNITS:-u_ingress0 u_ingress1 u_ingress2 u_ingress3 u_xbar u_pool u_reorder u_ptime_check u_merge u_ptp_time u_regs u_core_reset u_hclk_reset}
for tool in make yosys awk sed; do
  command -v $tool > /dev/null || cannot_run "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"
[ -r flow/synth.tcl ] || cannot_run "missing flow/synth.tcl"
rm -rf "$OUT"
mkdir -p "$OUT"
echo "unit_cells: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), levels $LEVELS"

# Keep the hierarchy in a copy of the flow's synthesis script
# slang flattens the design as it reads it, and synth flattens it again, so both steps change. Everything else,
# ABC's script included, stays as the flow runs it.
[ "$(grep -c '^synth -top \$design -flatten ' flow/synth.tcl)" -eq 1 ] || cannot_run "flow/synth.tcl has no single flat synth step"
[ "$(grep -c '^set slang_args \[list ' flow/synth.tcl)" -eq 1 ] || cannot_run "flow/synth.tcl has no single slang_args list"
sed -e 's/^synth -top \$design -flatten /synth -top $design /' \
  -e 's/^set slang_args \[list /set slang_args [list --keep-hierarchy /' flow/synth.tcl > "$OUT/synth_hierarchy.tcl"
grep -q -- '-flatten' "$OUT/synth_hierarchy.tcl" && cannot_run "the hierarchical script still flattens"

# Print the flow's synthesis settings of a level with its results under a folder
synth_env() {
  make -s --no-print-directory -f Makefile -f - BUILD="$2" unit-cells-env <<EOF
unit-cells-env:
	@printf '%s\n' '\$(call flow_synth_env,$1)'
EOF
}

# Run one synthesis of a level, flat or with the hierarchy kept
run_synth() {
  local level=$1 kind=$2 script=$3
  local settings
  settings=$(synth_env "$level" "$OUT/$kind") || cannot_run "make does not give the synthesis settings of $level"
  [[ $settings == DESIGN=$level\ * ]] || cannot_run "unexpected synthesis settings for $level: $settings"
  mkdir -p "$OUT/$kind/$level/logs"
  echo "unit_cells: $level, synthesis ($kind)"
  eval "env TMPDIR=/tmp $settings yosys -q -l $OUT/$kind/$level/logs/synth.log -c $script" > "$OUT/$kind/$level/logs/synth.out" 2>&1 ||
    { tail -n 20 "$OUT/$kind/$level/logs/synth.out"; cannot_run "$kind synthesis of $level failed"; }
  for file in 1_synth.v reports/synth_stat.txt; do
    [ -s "$OUT/$kind/$level/$file" ] || cannot_run "$kind synthesis of $level wrote no $file"
  done
}

status=0
for level in $LEVELS; do
  case $level in
    cfe_port) units=$PORT_UNITS ;;
    cfe_top) units=$TOP_UNITS ;;
    *) cannot_run "unknown level $level" ;;
  esac
  run_synth "$level" flat flow/synth.tcl
  run_synth "$level" hierarchy "$OUT/synth_hierarchy.tcl"
  flat_logic=$(awk '$1 == "logic_cells" { print $2 }' "$OUT/flat/$level/reports/synth_cells.txt")
  flat_flops=$(awk '$1 == "flops" { print $2 }' "$OUT/flat/$level/reports/synth_cells.txt")
  [ -n "$flat_logic" ] && [ -n "$flat_flops" ] || cannot_run "no cell counts in the flat synthesis of $level"

  # Count flops per unit in the flat netlist by their register names
  awk '$1 ~ /^(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$/ {
      name = $2
      sub(/^\\/, "", name)
      split(name, part, ".")
      if (part[1] ~ /^u_/) unit = part[1]
      else if (name ~ /^_[0-9]+_$/) unit = "(unnamed)"
      else unit = "(own)"
      count[unit]++
    }
    END { for (unit in count) print unit, count[unit] }' "$OUT/flat/$level/1_synth.v" > "$OUT/flat/$level/unit_flops.txt"

  # Sum each unit's modules in the hierarchical statistics
  # Each module is named for its instance path (type$level.unit...), so a unit is every module under its path.
  # The sum over modules must equal the hierarchy's own total, which holds only if no module serves two instances.
  awk -v level=$level -v flat_flops_file="$OUT/flat/$level/unit_flops.txt" '
    BEGIN {
      while ((getline line < flat_flops_file) > 0) {
        split(line, field, " ")
        flat[field[1]] = field[2]
      }
    }
    /^=== .* ===$/ {
      module = $2
      in_hierarchy = (module == "design")
      if (in_hierarchy) next
      type = module
      path = module
      if (index(module, "$") > 0) {
        type = substr(module, 1, index(module, "$") - 1)
        path = substr(module, index(module, "$") + 1)
      }
      count_parts = split(path, part, ".")
      if (part[1] != level) { print "module outside the level: " module > "/dev/stderr"; bad = 1 }
      unit = (count_parts == 1) ? "(own)" : part[2]
      if (count_parts == 2) unit_type[unit] = type
      if (count_parts == 1) unit_type[unit] = level
      next
    }
    (NF == 3 || NF == 2) && $1 ~ /^[0-9]+$/ {
      cell = $NF
      if (cell ~ /^[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+$/) {
        if (in_hierarchy) { hierarchy_total += $1; next }
        if (module == "") next
        all[unit] += $1
        sum += $1
        if (cell !~ /^(BUF|TIE|HB)/) logic[unit] += $1
        if (cell ~ /^(DFF|SDF)/) flops[unit] += $1
        if (cell ~ /^ICG/) gates[unit] += $1
      } else if (cell ~ /^fakeram/ && !in_hierarchy && module != "") {
        macros[unit] += $1
      }
    }
    END {
      if (sum != hierarchy_total) { print "modules sum to " sum " cells, the hierarchy to " hierarchy_total > "/dev/stderr"; bad = 1 }
      for (unit in unit_type) {
        printf "%s %s %d %d %d %d %d %d\n", unit, unit_type[unit], logic[unit], flops[unit], gates[unit], \
          all[unit] - logic[unit], macros[unit], flat[unit]
      }
      if ("(unnamed)" in flat) printf "(unnamed) - 0 0 0 0 0 %d\n", flat["(unnamed)"]
      exit bad
    }' "$OUT/hierarchy/$level/reports/synth_stat.txt" > "$OUT/$level.units" ||
    cannot_run "the hierarchical statistics of $level do not add up"

  # Report the units in data-flow order, then any others
  report=$OUT/unit_cells_$level.txt
  hierarchy_logic=$(awk '{ sum += $3 } END { print sum + 0 }' "$OUT/$level.units")
  hierarchy_flops=$(awk '{ sum += $4 } END { print sum + 0 }' "$OUT/$level.units")
  {
    echo "# $level cells per unit, generated by scripts/unit_cells.sh at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
    echo "# logic: cells without buffers and ties, as flow/synth.tcl counts them, from the synthesis with hierarchy kept"
    echo "# flat_flops: the unit's named registers in the flow's flat synthesis"
    printf "%-16s %-18s %8s %7s %8s %6s %8s %7s %11s\n" unit module logic share flops gates buffers macros flat_flops
    printed=""
    for unit in $units "(own)" $(awk '{ print $1 }' "$OUT/$level.units" | sort); do
      if ! grep -q "^$unit " "$OUT/$level.units"; then
        [[ " $units " == *" $unit "* ]] && echo "MISSING $unit"
        continue
      fi
      [[ " $printed " == *" $unit "* ]] && continue
      printed="$printed $unit"
      awk -v unit="$unit" -v total=$hierarchy_logic '$1 == unit {
        printf "%-16s %-18s %8d %6.1f%% %8d %6d %8d %7d %11d\n", $1, $2, $3, 100 * $3 / total, $4, $5, $6, $7, $8
      }' "$OUT/$level.units"
    done
    printf "%-16s %-18s %8d %6.1f%% %8d\n" total "hierarchy kept" $hierarchy_logic 100 $hierarchy_flops
    printf "%-16s %-18s %8d %7s %8d\n" total "flat (the flow)" $flat_logic "" $flat_flops
    awk -v hierarchy=$hierarchy_logic -v flat=$flat_logic 'BEGIN {
      printf "# logic cells with hierarchy kept against the flat run: %+.1f%%\n", 100 * (hierarchy - flat) / flat
    }'
  } > "$report"
  cat "$report"
  if grep -q '^MISSING ' "$report"; then
    echo "unit_cells: $level: FAIL (units missing from the hierarchy)"
    status=1
  else
    echo "unit_cells: $level: PASS, report in $report"
  fi
done
exit $status
