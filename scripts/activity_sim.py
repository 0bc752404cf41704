#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ["fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/rmsc/6_final.v")
parser.add_argument("--source", default=".", help="folder holding the bench's tb/ and tests/cases")
parser.add_argument("--test", default="workload")
parser.add_argument("--plusargs", default="", help="further bench plusargs")
parser.add_argument("--sof", type=int, default=1, help="window opens at this input frame start")
parser.add_argument("--skip", type=int, default=0, help="pixel cycles from that frame start to the window")
parser.add_argument("--cycles", type=int, default=4096, help="pixel cycles in the window")
parser.add_argument("--work", default="build/rmsc/activity/workload")
parser.add_argument("--accept", default="", help="bench errors that this netlist is known to give, as a regular expression")
parser.add_argument("--fill-weights", action="store_true", help="start the weight macros with pseudo-random words")
parser.add_argument("--jobs", type=int, default=3)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
vcd = os.path.join(args.work, "activity.vcd")
bench = os.path.join(args.source, "tb", "rmsc_tb.sv")
macro_models = [os.path.join(args.source, "tb", "macros", f"{macro}.sv") for macro in MACROS]
cases = os.path.join(args.source, "tests", "cases")

# CELL MODELS
# Cell functions come from the kit's Liberty, except the clock gate and the
# reset synchroniser's flop, which have models of their own in tests/cells.
# Cells without signal pins (taps, fill, decaps) get empty modules.
with open(args.netlist) as netlist:
    text = netlist.read()
used = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
own_models = sorted(os.path.join("tests", "cells", name) for name in os.listdir("tests/cells"))
own_cells = {os.path.basename(path)[:-3] for path in own_models}

libraries = []
for vt in ["LVT", "RVT", "SLVT"]:
    libraries += [f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_{date}"
                  for group, date in [("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"),
                                      ("SIMPLE", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"),
                                      ("SEQ", "220123.lib")]]
kit_models = os.path.join(args.work, "cells.v")
script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {kit_models}"], check=True)

# The trace must hold every cell pin, since OpenSTA annotates pins, not
# nets. A cell's internal state is left out of it, and cells that the
# netlist does not use are left out, as each would be another top.
with open(kit_models) as models:
    bodies = re.findall(r"^module .*?^endmodule\n", models.read(), re.M | re.S)
modelled = own_cells | set(MACROS)
with open(kit_models, "w") as models:
    for body in bodies:
        name = re.match(r"module (\w+)", body).group(1)
        if name in own_cells or name not in used:
            continue
        ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[[^]]*\]\s*)?(\w+);", body, re.M)
        lines = body.splitlines(keepends=True)
        for index, line in enumerate(lines[1:], 1):
            declared = re.match(r"\s*(?:input|output|inout|wire|reg)\s+(?:\[[^]]*\]\s*)?(\w+);", line)
            if not declared or declared.group(1) not in ports:
                lines.insert(index, "  /* verilator tracing_off */\n")
                break
        lines.insert(len(lines) - 1, "  /* verilator tracing_on */\n")
        models.write("".join(lines))
        modelled.add(name)

physical_models = os.path.join(args.work, "physical_cells.v")
with open(physical_models, "w") as physical:
    for cell in sorted(used - modelled):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            sys.exit(f"ACTIVITY SIM FAIL: no model for cell {cell}")
        physical.write(f"module {cell} ();\nendmodule\n")

# WINDOW
# A second top module watches the bench: it opens the trace at the chosen
# frame start, closes it after the window, and prints the weight macros'
# access counts at every input frame start and at both ends of the window.
weight_macros = re.findall(r"^\s*fakeram7_64x256\s+(\\\S+ |\w+)\s*\(", text, re.M)
if len(weight_macros) != 2:
    sys.exit(f"ACTIVITY SIM FAIL: the netlist holds {len(weight_macros)} weight macros, not 2")
fill = ""
if args.fill_weights:
    writes = "".join(f"        state = state ^ (state << 13);\n"
                     f"        state = state ^ (state >> 17);\n"
                     f"        state = state ^ (state << 5);\n"
                     f"        rmsc_tb.dut.{name}.mem[word][32 * lane +: 32] = state;\n" for name in weight_macros)
    fill = f"""
  // WEIGHT WORDS
  // Every word starts as data, as an earlier mode's weights would, so that
  // a run which loads no weights still reads data where it reads.
  initial begin
    logic [31:0] state;
    state = 32'h6A09_E667;
    for (int word = 0; word < 64; word++) begin
      for (int lane = 0; lane < 8; lane++) begin
{writes}      end
    end
  end
"""

window = os.path.join(args.work, "activity_window.sv")
with open(window, "w") as source:
    source.write("""module activity_window (
  output logic trace_on
);

  int sof_wanted = 1;
  int skip_cycles = 0;
  int window_cycles = 4096;
  int sof_seen = 0;
  int opened = 0;

  function automatic int weight_accesses();
    int total = 0;
    foreach (fakeram7_64x256_access::reads[name])
      total += fakeram7_64x256_access::reads[name] + fakeram7_64x256_access::writes[name];
    return total;
  endfunction

  initial begin
    trace_on = 1'b0;
    void'($value$plusargs("activity_sof=%d", sof_wanted));
    void'($value$plusargs("activity_skip=%d", skip_cycles));
    void'($value$plusargs("activity_cycles=%d", window_cycles));
  end

  always @(posedge rmsc_tb.pix_clk) begin
    if (rmsc_tb.pix_in_valid && rmsc_tb.pix_in_sof) begin
      sof_seen++;
      $display("ACTIVITY sof %0d pixel cycle %0d weight accesses %0d", sof_seen, rmsc_tb.pix_cycle,
               weight_accesses());
    end
  end

  initial begin
    wait (sof_seen == sof_wanted);
    repeat (skip_cycles)
      @(posedge rmsc_tb.pix_clk);
    @(negedge rmsc_tb.pix_clk);
    trace_on = 1'b1;
    opened = rmsc_tb.pix_cycle;
    $display("ACTIVITY window opens pixel cycle %0d time %0t weight accesses %0d", opened, $time,
             weight_accesses());
    repeat (window_cycles)
      @(negedge rmsc_tb.pix_clk);
    trace_on = 1'b0;
    $display("ACTIVITY window closes pixel cycle %0d time %0t weight accesses %0d", rmsc_tb.pix_cycle, $time,
             weight_accesses());
  end
""" + fill + """
endmodule
""")

# The trace is opened and closed by the harness on the window module's
# output, because Verilator keeps dumping after $dumpoff and ignores the
# scope of $dumpvars. Only the netlist is traced: a tracing_off on the
# bench's file would leave out the netlist inside it too.
harness = os.path.join(args.work, "activity_main.cpp")
with open(harness, "w") as source:
    source.write(f"""#include <memory>
#include "verilated.h"
#include "verilated_vcd_c.h"
#include "Vactivity.h"

int main(int argc, char** argv) {{
  const std::unique_ptr<VerilatedContext> context{{new VerilatedContext}};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vactivity> top{{new Vactivity{{context.get()}}}};
  VerilatedVcdC trace;
  trace.dumpvars(99, "TOP.rmsc_tb.dut");
  top->trace(&trace, 99);
  bool done = false;

  while (!context->gotFinish()) {{
    top->eval();
    if (top->trace_on && !trace.isOpen() && !done) trace.open("{os.path.abspath(vcd)}");
    if (trace.isOpen()) trace.dump(context->time());
    if (!top->trace_on && trace.isOpen()) {{
      trace.close();
      done = true;
    }}
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }}
  top->final();
  if (trace.isOpen()) trace.close();
  return 0;
}}
""")

# BUILD
# Unknowns become 0: the macros' read data after an idle cycle and the
# crossing's held data, which has no reset.
model = os.path.join(args.work, "model")
shutil.rmtree(model, ignore_errors=True)
build = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace", "--trace-underscore",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-assign", "0", "--x-initial", "0",
         "--prefix", "Vactivity", "--Mdir", model, "-o", "activity", "--build-jobs", str(args.jobs),
         "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1", "--output-split-cfuncs", "5000", "--timescale", "1ns/1ps",
         kit_models, physical_models, *own_models, *macro_models, args.netlist, bench, window, harness]
with open(os.path.join(args.work, "build.log"), "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        sys.exit(f"ACTIVITY SIM FAIL: the model does not build, log in {args.work}/build.log")

# RUN
plusargs = [f"+test={args.test}", f"+cases={cases}", f"+activity_sof={args.sof}",
            f"+activity_skip={args.skip}", f"+activity_cycles={args.cycles}", *args.plusargs.split()]
result = subprocess.run([os.path.join(model, "activity"), *plusargs], capture_output=True, text=True)
with open(os.path.join(args.work, "run.log"), "w") as log:
    log.write(result.stdout + result.stderr)
shutil.rmtree(model)
lines = result.stdout.splitlines()
for line in lines:
    if line.startswith(("ACTIVITY", "BENCH", "ERROR", "FIGURE", "case ", "frame span", "CNN-off")):
        print(line)

# WINDOW RECORD
# Both weight macros are enabled together, so the pair's enabled cycles are
# half the accesses counted over both.
starts = [re.match(r"ACTIVITY sof \d+ pixel cycle (\d+) weight accesses (\d+)", line) for line in lines]
starts = [(int(match.group(1)), int(match.group(2))) for match in starts if match]
ends = [re.match(r"ACTIVITY window (?:opens|closes) pixel cycle (\d+) .* weight accesses (\d+)", line) for line in lines]
ends = [(int(match.group(1)), int(match.group(2))) for match in ends if match]
if len(ends) != 2 or not os.path.exists(vcd) or os.path.getsize(vcd) == 0:
    sys.exit("ACTIVITY SIM FAIL: the window did not close, so no activity was written")
traced = 0
with open(vcd) as trace:
    for line in trace:
        if line.startswith("$enddefinitions"):
            break
        traced += "$var" in line
if traced == 0:
    sys.exit("ACTIVITY SIM FAIL: the trace holds no signal of the netlist")
subprocess.run(["gzip", "-f", "-1", vcd], check=True)

with open(os.path.join(args.work, "window.txt"), "w") as record:
    record.write(f"netlist {args.netlist}\nbench {bench}\n")
    record.write(f"test {args.test} {args.plusargs}\n".rstrip() + "\n")
    record.write(f"weight_macros_start {'pseudo-random words' if args.fill_weights else 'zeros'}\n")
    record.write(f"window_pixel_cycles {ends[0][0]} to {ends[1][0]}, {ends[1][0] - ends[0][0]} cycles\n")
    record.write(f"window_weight_enabled_cycles {(ends[1][1] - ends[0][1]) // 2}\n")
    for number, ((first, before), (last, after)) in enumerate(zip(starts, starts[1:]), 1):
        record.write(f"frame {number} pixel cycles {last - first} weight enabled cycles {(after - before) // 2}\n")

# VERDICT
# A bench from a later release can fail on an older netlist for the very
# behaviour that the release changed. Such errors are accepted by name, and
# any other error still fails the run.
errors = [line for line in lines if line.startswith("ERROR")]
failed = [re.match(r"BENCH FAIL: (\d+) errors", line) for line in lines]
failed = [int(match.group(1)) for match in failed if match]
if any(line == "BENCH PASS" for line in lines):
    verdict = "passed"
elif args.accept and failed and failed[0] == len(errors) and all(re.search(args.accept, line) for line in errors):
    verdict = f"failed only on the {len(errors)} accepted errors"
else:
    sys.exit(f"ACTIVITY SIM FAIL: the bench did not pass on the netlist, log in {args.work}/run.log")
with open(os.path.join(args.work, "window.txt"), "a") as record:
    record.write(f"bench_verdict {verdict}\n")
print(f"ACTIVITY SIM PASS {args.cycles} pixel cycles in {vcd}.gz, bench {verdict}")
