#!/usr/bin/env python3
import argparse
import re
import sys

# LEVELS
# Every clock of a level shifts on the one bench clock, as in the shift mode.
LEVELS = {
    "tsg_source": {"clocks": ["clk"], "resets": ["rst_n"], "chains": 4},
    "kohala_tsg": {"clocks": ["clk_main", "clk_apb", "clk_cap"],
                   "resets": ["rst_main_n", "rst_apb_n", "rst_cap_n"], "chains": 20},
}
CHAINS_PER_PARTITION = 4
PARTITIONS = 4
EXTRA_BITS = 64

BENCH = """\
`timescale 1ns / 1ps
module scan_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int failures = 0;

  {top} dut (
{connections}
  );

  // PATTERN
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] x;
    x = 32'h9E3779B9 * (chain + 1) ^ 32'h85EBCA6B * (cycle + 1);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x[16];
  endfunction

  // SHIFT
  // Before edge t, chain c must show the bit that it took in at edge t - LENGTH[c].
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #20;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern(chain, cycle - LENGTH[chain])) begin
          failures++;
          if (failures <= 20) begin
            $display("SCAN FAIL chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                     scan_out[chain], pattern(chain, cycle - LENGTH[chain]));
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
      #20;
      clk = 1'b1;
      #20;
      clk = 1'b0;
      #0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, LENGTH[chain], CYCLES - LENGTH[chain]);
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d bits wrong", failures);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
"""


def chain_lengths(log):
    lengths = {}
    with open(log) as handle:
        for line in handle:
            found = re.search(r"scan: chain\s+(\d+)(?: on \S+)?\s+(\d+) flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("bench")
    parser.add_argument("--log", required=True, help="scan stitching log of the level")
    parser.add_argument("--partition-log", help="scan stitching log of the partition, for the top")
    parser.add_argument("--fix-log", help="log of a metal fix, whose chain lengths replace the stitched ones")
    args = parser.parse_args()
    level = LEVELS[args.level]

    # chain lengths as the flow stitched them
    lengths = chain_lengths(args.log)
    if args.fix_log:
        fixed = chain_lengths(args.fix_log)
        if not fixed:
            sys.exit(f"scan_sim: no chain length in {args.fix_log}")
        lengths.update(fixed)
    if args.level == "kohala_tsg":
        if not args.partition_log:
            sys.exit("scan_sim: the top needs the partition's log")
        inner = chain_lengths(args.partition_log)
        for partition in range(PARTITIONS):
            for chain, length in inner.items():
                lengths[partition * CHAINS_PER_PARTITION + chain] = length
    missing = [chain for chain in range(level["chains"]) if chain not in lengths]
    if missing:
        sys.exit(f"scan_sim: no length reported for chains {missing}")
    ordered = [lengths[chain] for chain in range(level["chains"])]

    # port connections
    connections = [f"    .{clock} (clk)," for clock in level["clocks"]]
    connections += [f"    .{reset} (1'b1)," for reset in level["resets"]]
    connections += ["    .scan_en (1'b1),", "    .scan_mode (1'b1),",
                    "    .scan_in (scan_in),", "    .scan_out (scan_out)"]

    with open(args.bench, "w") as handle:
        handle.write(BENCH.format(
            chains=level["chains"],
            lengths=", ".join(str(length) for length in ordered),
            cycles=max(ordered) + EXTRA_BITS,
            top=args.level,
            connections="\n".join(connections)))
    print(f"scan_sim: {args.level}, chain lengths {ordered}")


if __name__ == "__main__":
    main()
