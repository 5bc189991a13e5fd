#!/usr/bin/env python3
# ============================================================================
# make_netlists.py
# Small stitched netlists of both levels for the scan check
# ============================================================================

# The netlists keep the real ports of sf_slice and sf_top but hold only the
# scan chains, the clamp gates on the slices' scan outputs and the rail
# request. Each level also gets the placement log line that states its
# chains, as the flow prints it. With --fault clamp the clamp gates ignore
# test_mode and stay closed, which the check must catch.

import argparse
from pathlib import Path

SLICE_CHAIN = 23
CLK_SF_CHAIN = 11
HCLK_CHAIN = 6

SLICE_PORTS = [
    ("input", 1, "clk_sf"), ("input", 1, "slice_rst_n"),
    ("input", 4, "req_valid"), ("input", 308, "req_data"), ("output", 8, "req_credit"),
    ("output", 4, "rsp_valid"), ("output", 72, "rsp_data"), ("input", 4, "rsp_credit"),
    ("output", 1, "bi_valid"), ("output", 75, "bi_data"), ("input", 1, "bi_take"),
    ("input", 1, "bi_ack_valid"), ("input", 4, "bi_ack_entry"), ("output", 1, "bi_idle"),
    ("output", 1, "sweep_done"), ("output", 1, "ev_merge"), ("output", 1, "perr_valid"),
    ("output", 11, "perr_info"), ("input", 1, "scan_en"), ("input", 1, "scan_in"),
    ("output", 1, "scan_out"),
]

TOP_PORTS = [
    ("input", 1, "clk_sf"), ("input", 1, "rst_sf_n"), ("input", 1, "hclk"), ("input", 1, "hresetn"),
    ("input", 1, "test_mode"), ("input", 1, "scan_en"), ("input", 10, "scan_in"), ("output", 10, "scan_out"),
]
for port in range(4):
    TOP_PORTS += [
        ("input", 1, f"fab{port}_req_valid"), ("output", 1, f"fab{port}_req_ready"),
        ("input", 80, f"fab{port}_req_data"), ("output", 1, f"fab{port}_rsp_valid"),
        ("input", 1, f"fab{port}_rsp_ready"), ("output", 40, f"fab{port}_rsp_data"),
    ]
TOP_PORTS += [
    ("output", 1, "bi_valid"), ("input", 1, "bi_ready"), ("output", 64, "bi_data"),
    ("input", 1, "bi_ack_valid"), ("input", 7, "bi_ack_id"),
    ("input", 1, "ahb_hsel"), ("input", 8, "ahb_haddr"), ("input", 2, "ahb_htrans"),
    ("input", 1, "ahb_hwrite"), ("input", 32, "ahb_hwdata"), ("input", 1, "ahb_hready"),
    ("output", 1, "ahb_hreadyout"), ("output", 1, "ahb_hresp"), ("output", 32, "ahb_hrdata"),
    ("output", 1, "ahb_irq"), ("output", 1, "pwr_sf_req"), ("input", 1, "pwr_sf_ack"),
]


def header(name, ports):
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    for direction, width, port in ports:
        bits = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bits}{port};")
    return lines


def tie_outputs(ports, skip):
    return [f"  assign {port} = {width}'b0;" for direction, width, port in ports
            if direction == "output" and port not in skip]


# One chain of scan flops; an inverter after the middle flop stands for a
# repair buffer that inverts.
def chain(prefix, length, clock, enable, first, last):
    lines = []
    previous = first
    for index in range(length):
        output = f"{prefix}_q{index}"
        lines.append(f"  wire {output};")
        lines.append(f"  SDFHx1_ASAP7_75t_R \\{prefix}[{index}]$_DFF_P_  (.CLK({clock}), .D(1'b0), "
                     f".SE({enable}), .SI({previous}), .QN({output}));")
        previous = output
        if index == length // 2:
            lines.append(f"  wire {prefix}_inv;")
            lines.append(f"  INVx1_ASAP7_75t_R {prefix}_repair (.A({output}), .Y({prefix}_inv));")
            previous = f"{prefix}_inv"
    lines.append(f"  assign {last} = {previous};")
    return lines


def slice_netlist():
    lines = header("sf_slice", SLICE_PORTS)
    lines += chain("chain", SLICE_CHAIN, "clk_sf", "scan_en", "scan_in", "scan_out")
    lines += tie_outputs(SLICE_PORTS, {"scan_out"})
    return lines + ["endmodule", ""]


def top_netlist(fault):
    lines = header("sf_top", TOP_PORTS)
    lines += ["  wire clamp_open;", "  TIELOx1_ASAP7_75t_R clamp_tie (.L(clamp_open));"]
    for index in range(8):
        lines += [f"  wire slice{index}_scan_out;", f"  wire pass{index};"]
        lines.append(f"  sf_slice u_slice_{index} (.clk_sf(clk_sf), .slice_rst_n(rst_sf_n), .req_valid(4'b0), "
                     f".req_data(308'b0), .req_credit(), .rsp_valid(), .rsp_data(), .rsp_credit(4'b0), "
                     f".bi_valid(), .bi_data(), .bi_take(1'b0), .bi_ack_valid(1'b0), .bi_ack_entry(4'b0), "
                     f".bi_idle(), .sweep_done(), .ev_merge(), .perr_valid(), .perr_info(), .scan_en(scan_en), "
                     f".scan_in(scan_in[{index}]), .scan_out(slice{index}_scan_out));")
        if fault == "clamp":
            lines.append(f"  BUFx2_ASAP7_75t_R pass_buf{index} (.A(clamp_open), .Y(pass{index}));")
        else:
            lines.append(f"  OR2x2_ASAP7_75t_R pass_or{index} (.A(clamp_open), .B(test_mode), .Y(pass{index}));")
        lines.append(f"  AND2x2_ASAP7_75t_R clamp_and{index} (.A(slice{index}_scan_out), .B(pass{index}), "
                     f".Y(scan_out[{index}]));")
    lines += chain("top_sf", CLK_SF_CHAIN, "clk_sf", "scan_en", "scan_in[8]", "scan_out[8]")
    lines += chain("top_h", HCLK_CHAIN, "hclk", "scan_en", "scan_in[9]", "scan_out[9]")
    lines.append("  OR2x2_ASAP7_75t_R req_or (.A(top_h_q0), .B(test_mode), .Y(pwr_sf_req));")
    lines += tie_outputs(TOP_PORTS, {"scan_out", "pwr_sf_req"})
    return lines + ["endmodule", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--fault", choices=["clamp"])
    args = parser.parse_args()
    out = Path(args.out_dir)
    for level in ("sf_slice", "sf_top"):
        (out / level).mkdir(parents=True, exist_ok=True)

    note = f"// Generated by tests/cases/scan_shift/make_netlists.py{' --fault ' + args.fault if args.fault else ''}.\n"
    (out / "sf_slice" / "final.v").write_text(note + "\n".join(slice_netlist()))
    (out / "sf_top" / "final.v").write_text(note + "\n".join(top_netlist(args.fault)))
    (out / "sf_slice" / "4_place.log").write_text(
        f"scan: one chain of {SLICE_CHAIN} flops from scan_in to scan_out\n")
    (out / "sf_top" / "4_place.log").write_text(
        f"scan: one chain of {CLK_SF_CHAIN} flops from scan_in[8] to scan_out[8]\n"
        f"scan: one chain of {HCLK_CHAIN} flops from scan_in[9] to scan_out[9]\n")


if __name__ == "__main__":
    main()
