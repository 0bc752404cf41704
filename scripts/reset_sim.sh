#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
work=${RESET_SIM_DIR:-build/reset_sim}
files=${RTL_FILES:-$(jq -r '.files | join(" ")' design.json)}
mkdir -p "$work"
rm -f "$work/state.vcd"

# COMPILE
# Icarus warns about the sensitivity of constant selects, and the warnings go to
# the log.
if ! iverilog -g2012 -DNO_ACCESS_COUNT -o "$work/reset_sim.vvp" -s rmsc_reset_tb \
    tests/cells/*.sv tb/macros/*.sv $files tests/rmsc_reset_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -20
  echo "RESET SIM FAIL: the RTL does not compile, log in $work/compile.log"
  exit 1
fi

# SIMULATE
vvp -n "$work/reset_sim.vvp" +cases=tests/cases/defaults +state="$work/state.vcd" > "$work/run.log" 2>&1
grep -v -e "finish called" -e "^VCD info" "$work/run.log" | tail -25
if ! grep -q "^RESET BENCH PASS" "$work/run.log"; then
  echo "RESET SIM FAIL: wrong or unknown outputs, log in $work/run.log"
  exit 1
fi
if [ ! -s "$work/state.vcd" ]; then
  echo "RESET SIM FAIL: no state written at the end of the power-up reset"
  exit 1
fi

# STATE AT THE END OF THE POWER-UP RESET
# Every register and net must be known then, except the macros' read data, the
# held crossing data, which has no reset, and the memory ports that carry them.
# Icarus leaves arrays out of the dump, so an unknown array shows in its nets.
awk '
  $1 == "$scope" { scope[++depth] = $3 }
  $1 == "$upscope" { depth-- }
  $1 == "$var" && ($2 == "reg" || $2 == "wire") {
    path = ""
    for (i = 1; i <= depth; i++)
      path = path scope[i] "."
    name[$4] = name[$4] " " path $5
  }
  $1 == "$dumpoff" { exit }
  NF == 1 && /^[xz]/ && (substr($1, 2) in name) { unknown[substr($1, 2)] = 1 }
  NF == 2 && /^b/ && $1 ~ /[xz]/ && ($2 in name) { unknown[$2] = 1 }
  END {
    for (id in unknown) {
      count = split(name[id], list, " ")
      for (i = 1; i <= count; i++)
        print list[i]
    }
  }
' "$work/state.vcd" | sort > "$work/unknown.txt"
exempt='rd_out|[a-z_]*rdata|[a-z_]*wdata|wd_in|(wgt|map)_ring_(addr|we)|(map|weight)_lane'
exempt+='|hold_config|hold_clear|hold_take_config|op_write|op_addr|lane_data|pix_read_data'
grep -Ev "\.($exempt)\$" "$work/unknown.txt" > "$work/unknown_state.txt"
if [ -s "$work/unknown_state.txt" ]; then
  head -20 "$work/unknown_state.txt" | sed 's/^/unknown after the power-up reset: /'
  echo "RESET SIM FAIL: $(wc -l < "$work/unknown_state.txt") signals unknown after the power-up reset"
  exit 1
fi
echo "RESET SIM PASS"
