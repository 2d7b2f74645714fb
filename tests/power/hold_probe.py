#!/usr/bin/env python3
# usage: hold_probe.py PROBE.sv | hold_probe.py --table LOG...

import re
import sys

# no byte-code cache in the repository
sys.dont_write_bytecode = True
from breakdown import table

LANES = [f"u_lane{n}" for n in range(4)]
FOUR = range(4)
FIT = ["remainder", "divisor", "forward", "backward", "rise", "fall", "denominator", "previous", "peak_value",
       "high", "low", "current", "step", "update_skew", "trial_low", "quotient", "peak_index"]

# group, instances, registers with their unpacked depth (0 for a packed register)
GROUPS = [
    ("correlator template", [f"{lane}.u_correlator" for lane in LANES], [("template_bins", 64)]),
    ("correlator window and accumulators", [f"{lane}.u_correlator" for lane in LANES],
     [("window", 17), ("accumulator_middle", 17), ("accumulator_high", 17)]),
    ("correlator sums", [f"{lane}.u_correlator" for lane in LANES], [("sums", 0)]),
    ("peak finder copy", [f"{lane}.u_peak_finder" for lane in LANES], [("copy", 0)]),
    ("peak finder fit", [f"{lane}.u_peak_finder" for lane in LANES], [(name, 0) for name in FIT]),
    ("skew store", [f"{lane}.u_skew_store" for lane in LANES], [("skews", 0)]),
    ("event buffer", [f"{lane}.u_event_pipeline" for lane in LANES], [("buffer", 4)]),
    ("requester entries", [f"{lane}.u_event_pipeline.u_requester{n}" for lane in LANES for n in (0, 1)],
     [("entries", 4)]),
    ("controller write-back word", [f"{lane}.u_controller" for lane in LANES], [("skew_wb_data", 0)]),
    ("fetch request", [f"{lane}.u_histogram_fetch" for lane in LANES], [("rd_bin", 0), ("rd_pixel", 0)]),
    ("template accumulator", ["u_template"], [("sum_low", 0), ("sum_high", 0)]),
    ("template counts", ["u_template"], [("counts", 0)]),
    ("template output", ["u_template"], [("tpl_data", 0), ("first_half", 0)]),
    ("skew write-back buffers", [f"u_skew_control.g_lane[{n}].u_wb_buffer" for n in FOUR],
     [("ring", 0), ("head_data", 0)]),
    ("skew map read data", ["u_skew_control"], [("read_data", 0)]),
    ("crossbar update buffers", [f"u_crossbar.g_lane[{n}].u_upd{k}_buffer" for n in FOUR for k in (0, 1)],
     [("ring", 0), ("head_data", 0)]),
    ("crossbar read buffers", [f"u_crossbar.g_lane[{n}].u_rd_buffer" for n in FOUR], [("ring", 0), ("head_data", 0)]),
    ("crossbar responses", ["u_crossbar"], [("rsp_data", 0), ("rsp_exponent", 0)]),
    ("crossbar granted entries", [f"u_crossbar.g_response[{n}]" for n in FOUR], [("granted_entry", 4)]),
    ("bank pipeline read data", [f"g_bank[{n}].u_pipeline" for n in FOUR], [("read_data", 0)]),
    ("event slices", [f"g_stream[{n}].u_slice" for n in FOUR], [("head", 0), ("spare", 0)]),
    ("read-out data", ["u_readout"], [("hist_data", 0), ("spare", 0)]),
    ("read-out header", ["u_readout"], [("header_count", 0)]),
    ("command data", ["u_command"], [("command_data", 0)]),
]


# stored width of the registers above 64 bits, which the probe checks at its start
WIDTHS = {"copy": 384, "sums": 384, "skews": 128, "sum_low": 832, "sum_high": 832, "ring": 192}


def probe(path):
    lines = ["module dtof_hold_probe;", "    int unsigned edges = 0;"]
    body = []
    report = []
    checks = []
    index = 0
    for group, instances, registers in GROUPS:
        for instance in instances:
            lines.append(f"    int unsigned changed_{index} = 0;")
            body.append(f"        changed = 1'b0;")
            for register, depth in registers:
                source = f"dtof_tb.dut.{instance}.{register}"
                last = f"last_{index}_{register}"
                width = WIDTHS.get(register, 64)
                element = f"{source}[0]" if depth else source
                checks.append(f'        if ($bits({element}) > {width}) $fatal(1, "{source} is wider than {width} bits");')
                if depth:
                    lines.append(f"    logic [{width - 1}:0] {last} [{depth}];")
                    body.append(f"        for (int i = 0; i < {depth}; i++) begin")
                    body.append(f"            if ({width}'({source}[i]) !== {last}[i]) changed = 1'b1;")
                    body.append(f"            {last}[i] = {width}'({source}[i]);")
                    body.append("        end")
                else:
                    lines.append(f"    logic [{width - 1}:0] {last};")
                    body.append(f"        if ({width}'({source}) !== {last}) changed = 1'b1;")
                    body.append(f"        {last} = {width}'({source});")
            body.append(f"        if (counting && changed) changed_{index}++;")
            report.append(f'        $display("hold\\t{group}\\t{instance}\\t%0d\\t%0d", edges, edges - changed_{index});')
            index += 1
    lines += ["    logic changed;", "    logic counting = 1'b0;", "", "    initial begin"]
    lines += checks
    lines += ["    end", "",
              "    // values are read before the edge updates them, so each edge compares the",
              "    // state after the previous edge with the state after the one before",
              "    always @(posedge dtof_tb.dut.clk) begin",
              "        if (counting) edges++;"]
    lines += body
    lines += ["        counting = dtof_tb.dut.rst_n === 1'b1;", "    end", "", "    final begin"]
    lines += report
    lines += ["    end", "", "endmodule", "", "bind dtof_tb dtof_hold_probe u_hold_probe ();", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def summary(logs):
    tests = []
    held = {}
    for log in logs:
        test = re.sub(r"\.log$", "", log.split("/")[-1])
        tests.append(test)
        found = 0
        with open(log) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "hold" or len(fields) != 5:
                    continue
                group, instance, edges, count = fields[1], fields[2], int(fields[3]), int(fields[4])
                held.setdefault(group, {}).setdefault(test, []).append((count, edges))
                found += 1
        if not found:
            sys.exit(f"hold_probe: no probe lines in {log}")
    header = ["group"]
    for test in tests:
        header += [f"{test}: held %", "range %"]
    rows = []
    for group, _, _ in GROUPS:
        row = [group]
        for test in tests:
            values = held.get(group, {}).get(test)
            if not values:
                sys.exit(f"hold_probe: {group} missing from {test}")
            shares = [100.0 * count / edges for count, edges in values]
            row += [f"{sum(shares) / len(shares):.1f}", f"{min(shares):.1f} to {max(shares):.1f}"]
        rows.append(row)
    edges = ", ".join(f"{test} {held[GROUPS[0][0]][test][0][1]}" for test in tests)
    print(f"clock edges after reset: {edges}")
    print()
    print(table(header, rows))


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "--table":
        summary(sys.argv[2:])
    elif len(sys.argv) == 2:
        probe(sys.argv[1])
    else:
        sys.exit("usage: hold_probe.py PROBE.sv | hold_probe.py --table LOG...")
