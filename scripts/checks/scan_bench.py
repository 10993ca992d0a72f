#!/usr/bin/env python3
import argparse
import os
import sys

from netlist import Netlist, cell_outputs

CHAIN_LIMIT = 1500
EXTRA_BITS = 100

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("--build", default="build")
parser.add_argument("--partition", default="nsb_beam")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--chains", help="chain list to read in place of the level's own")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

problems = []
flop_problems = []


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "chain":
                chain = {"index": int(words[1]), "clock": words[2], "scan_in": words[3], "scan_out": words[4],
                         "length": int(words[5]), "flops": [], "lockups": 0, "partition": None}
                if len(words) == 9 and words[6] == "partition":
                    chain["partition"] = (words[7], int(words[8]))
                elif len(words) != 6:
                    raise SystemExit(f"{path}:{number}: unreadable chain header")
                chains.append(chain)
            elif words[0] == "flop" and chains and len(words) == 2:
                chains[-1]["flops"].append(words[1])
            elif words[0] == "lockup" and chains and len(words) == 2:
                chains[-1]["lockups"] += 1
            else:
                raise SystemExit(f"{path}:{number}: unreadable line")
    if not chains:
        raise SystemExit(f"{path}: no chain")
    return chains


def check_chains(chains, netlist, name):
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["scan_in"] != f"scan_in[{position}]" \
                or chain["scan_out"] != f"scan_out[{position}]":
            problems.append(f"{name} chain {chain['index']} stands at position {position} of the list")
    listed = {flop for chain in chains for flop in chain["flops"]}
    unlisted = [instance for instance, (cell, pins) in netlist.instances.items()
                if cell.startswith("sg13g2_sdf") and instance not in listed]
    if unlisted:
        problems.append(f"{name}: {len(unlisted)} scan flops on no chain, {unlisted[0]} first")
    for chain in chains:
        if chain["partition"]:
            continue
        if chain["length"] != len(chain["flops"]):
            problems.append(f"{name} chain {chain['index']}: header gives {chain['length']} flops, "
                            f"{len(chain['flops'])} listed")
        for flop in chain["flops"]:
            if flop not in netlist.instances:
                flop_problems.append(f"{name} chain {chain['index']}: {flop} is not in the netlist")
                continue
            cell, pins = netlist.instances[flop]
            root = netlist.clock_root(pins.get("CLK", ""))
            if root != chain["clock"]:
                flop_problems.append(f"{name} chain {chain['index']} on {chain['clock']}: {flop} is clocked from {root}")


def read_netlist(level):
    return Netlist(os.path.join(arguments.build, level, "final.v"), outputs)


outputs = {}
for path in arguments.cells:
    outputs.update(cell_outputs(path))
level = arguments.level
top = read_netlist(level)
chains = read_chains(arguments.chains or os.path.join(arguments.build, level, "scan_chains.txt"))
check_chains(chains, top, level)

# partition chains, reached through the top's scan ports
partition_chains = None
for chain in chains:
    if not chain["partition"]:
        continue
    if partition_chains is None:
        inner = read_netlist(arguments.partition)
        partition_chains = read_chains(os.path.join(arguments.build, arguments.partition, "scan_chains.txt"))
        check_chains(partition_chains, inner, arguments.partition)
    instance, number = chain["partition"]
    if instance not in top.instances or top.instances[instance][0] != arguments.partition:
        problems.append(f"chain {chain['index']}: no partition {instance}")
        continue
    root = top.clock_root(top.instances[instance][1].get("clk_core", ""))
    inner_chain = partition_chains[number]
    if root != chain["clock"] or inner_chain["clock"] != "clk_core":
        problems.append(f"chain {chain['index']}: {instance} is clocked from {root}")
    chain["length"] = inner_chain["length"]
    chain["flops"] = [f"{instance}/{flop}" for flop in inner_chain["flops"]]

clocks = sorted({chain["clock"] for chain in chains})
for chain in chains:
    if chain["length"] >= CHAIN_LIMIT:
        problems.append(f"chain {chain['index']}: {chain['length']} flops, the limit is under {CHAIN_LIMIT}")
    if chain["length"] == 0:
        problems.append(f"chain {chain['index']}: empty")
    print(f"chain {chain['index']:2d} {chain['clock']:8s} {chain['length']:5d} flops"
          + (f" in {chain['partition'][0]} chain {chain['partition'][1]}" if chain["partition"] else "")
          + (f", {chain['lockups']} lockup latches" if chain["lockups"] else ""))
flop_names = [flop for chain in chains for flop in chain["flops"]]
if len(flop_names) != len(set(flop_names)):
    problems.append("a flop is listed on more than one chain")
print(f"{len(chains)} chains, {len(flop_names)} flops, the longest {max(c['length'] for c in chains)}")

# testbench
longest = max(chain["length"] for chain in chains)
pattern = longest + EXTRA_BITS
ports = {name: (direction, width) for direction, name, width in top.ports}
if "scan_in" not in ports or ports["scan_in"][1] != len(chains):
    problems.append(f"scan_in has {ports.get('scan_in', (None, 0))[1]} bits for {len(chains)} chains")
for clock in clocks:
    if clock not in ports:
        problems.append(f"no clock port {clock}")

connections = []
for direction, name, width in top.ports:
    if name in clocks or name in ("scan_in", "scan_out"):
        value = name
    elif direction == "output":
        value = ""
    elif name.startswith("rst"):
        value = "1'b1"
    elif name in ("scan_en", "scan_mode"):
        value = "1'b1"
    else:
        value = "'0"
    connections.append(f"    .{name} ({value})")

lengths = ", ".join(str(chain["length"]) for chain in chains)
domains = ", ".join(str(clocks.index(chain["clock"])) for chain in chains)
clock_lines = []
for number, clock in enumerate(clocks):
    clock_lines.append(f"""
  logic {clock} = 1'b0;
  int edges_{number} = 0;

  initial begin
    #({10.0 * number + 20.0:.1f});
    forever begin
      {clock} = 1'b1;
      edges_{number}++;
      #(HALF_PERIOD);
      {clock} = 1'b0;
      shift({number}, edges_{number});
      #(HALF_PERIOD);
    end
  end""")

bench = f"""// generated by scripts/checks/scan_bench.py from the scan chains of {level}
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = {len(chains)};
  localparam int PATTERN = {pattern};
  localparam int CYCLES = PATTERN + {longest};
  localparam realtime HALF_PERIOD = 20.0;
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int DOMAIN [CHAINS] = '{{{domains}}};

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern_bits [CHAINS][PATTERN];
  bit received [CHAINS][CYCLES + 1];
  int finished = 0;
{''.join(clock_lines)}

  {top.module} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    int unsigned state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9e3779b9 ^ (c * 32'h85ebca6b + 1);
      for (int k = 0; k < PATTERN; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern_bits[c][k] = state[7];
      end
    end
  end

  // falling edge J + 1 of a clock: read each scan_out as bit J, then drive pattern bit J
  task automatic shift(input int domain, input int edges);
    int j;
    j = edges - 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (DOMAIN[c] != domain)
        continue;
      if (j <= CYCLES)
        received[c][j] = scan_out[c];
      scan_in[c] = j < PATTERN ? pattern_bits[c][j] : 1'b0;
    end
    if (j == CYCLES)
      finished++;
  endtask

  function automatic bit leaves_after(input int c, input int delay);
    for (int k = 0; k < PATTERN && k + delay <= CYCLES; k++)
      if (received[c][k + delay] != pattern_bits[c][k])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failed;
    int found;
    wait (finished == {len(clocks)});
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (leaves_after(c, LENGTH[c])) begin
        $display("chain %0d: %0d bits out after %0d clocks", c, PATTERN, LENGTH[c]);
        continue;
      end
      found = -1;
      for (int delay = 1; delay <= CYCLES - PATTERN / 2 && found < 0; delay++)
        if (leaves_after(c, delay))
          found = delay;
      if (found < 0)
        $display("chain %0d: the pattern never leaves scan_out[%0d] (expected after %0d clocks)", c, c, LENGTH[c]);
      else
        $display("chain %0d: the pattern leaves after %0d clocks, expected %0d", c, found, LENGTH[c]);
      failed++;
    end
    if (failed > 0)
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
"""

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as handle:
    handle.write(bench)

for problem in problems + flop_problems[:10]:
    print(f"problem: {problem}")
if len(flop_problems) > 10:
    print(f"problem: {len(flop_problems) - 10} more flops")
if problems or flop_problems:
    print(f"CHAINS FAIL {len(problems) + len(flop_problems)} problems")
    sys.exit(1)
print("CHAINS PASS")
