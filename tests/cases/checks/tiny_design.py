#!/usr/bin/env python3
import argparse
from pathlib import Path

LANES = 8
BITS = 64
CELL = "_ASAP7_75t_R"
FAULTS = ("none", "capture_spread", "long_path", "register_skew", "pin_skew")


class Netlist:
    def __init__(self, name, ports):
        self.lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
        for port, declaration in ports:
            self.lines.append(f"  {declaration} {port};")
        self.count = 0

    def wire(self):
        self.count += 1
        name = f"n{self.count}"
        self.lines.append(f"  wire {name};")
        return name

    def cell(self, master, name, pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.lines.append(f"  {master}{CELL} {name} ({connections});")

    def chain(self, start, length, prefix):
        net = start
        for index in range(length):
            output = self.wire()
            self.cell("BUFx2", f"{prefix}_{index}", {"A": net, "Y": output})
            net = output
        return net

    def register(self, name, clock, data):
        output = self.wire()
        self.cell("DFFHQNx1", name, {"CLK": clock, "D": data, "QN": output})
        return output

    def text(self):
        return "\n".join(self.lines + ["endmodule", ""])


def lane(fault):
    lane_module = Netlist("mlse_lane", [("adc_fclk", "input"), ("adc_data", f"input [{BITS - 1}:0]"),
                                        ("core_clk", "input"), ("frm_valid", "output")])
    root = lane_module.wire()
    inverted = lane_module.wire()
    lane_module.cell("BUFx4", "u_adc_root", {"A": "adc_fclk", "Y": root})
    lane_module.cell("INVx4", "u_adc_invert", {"A": "adc_fclk", "Y": inverted})
    rise_leaves = []
    fall_leaves = []
    for leaf in range(BITS // 8):
        rise_leaves.append(lane_module.wire())
        fall_leaves.append(lane_module.wire())
        lane_module.cell("BUFx4", f"u_adc_rise_leaf_{leaf}", {"A": root, "Y": rise_leaves[-1]})
        lane_module.cell("BUFx4", f"u_adc_fall_leaf_{leaf}", {"A": inverted, "Y": fall_leaves[-1]})

    # CAPTURE
    rise_word = []
    for bit in range(BITS):
        data = f"adc_data[{bit}]"
        if fault == "capture_spread" and bit == 17:
            data = lane_module.chain(data, 12, "u_late_data")
        rise_word.append(lane_module.register(f"\\u_capture.rise_word[{bit}] ", rise_leaves[bit // 8], data))
        lane_module.register(f"\\u_capture.fall_word[{bit}] ", fall_leaves[bit // 8], data)

    # CROSSING
    gray = lane_module.register("\\u_fifo.write_gray ", rise_leaves[0], rise_word[0])

    # CORE
    core_clock = lane_module.wire()
    lane_module.cell("BUFx4", "u_core_root", {"A": "core_clk", "Y": core_clock})
    lane_module.register("\\u_fifo.sync_stage1 ", core_clock, gray)
    ring = lane_module.wire()
    first = lane_module.register("u_first", core_clock, ring)
    path = lane_module.chain(first, 80 if fault == "long_path" else 4, "u_path")
    second = lane_module.register("u_second", core_clock, path)
    late_clock = lane_module.chain(core_clock, 40, "u_late_clock") if fault == "register_skew" else core_clock
    last = lane_module.register("u_last", late_clock, second)
    lane_module.cell("BUFx2", "u_ring", {"A": last, "Y": ring})
    lane_module.cell("BUFx2", "u_valid", {"A": last, "Y": "frm_valid"})
    return lane_module.text()


def top(fault):
    ports = [("core_clk", "input")]
    for index in range(LANES):
        ports += [(f"adc_fclk_{index}", "input"), (f"adc_data_{index}", f"input [{BITS - 1}:0]"),
                  (f"frm_valid_{index}", "output")]
    top_module = Netlist("mlse_top", ports)
    root = top_module.wire()
    top_module.cell("BUFx4", "u_core_root", {"A": "core_clk", "Y": root})
    for index in range(LANES):
        branch = top_module.wire()
        top_module.cell("BUFx4", f"u_branch_{index}", {"A": root, "Y": branch})
        if fault == "pin_skew" and index == 5:
            branch = top_module.chain(branch, 6, "u_late_branch")
        valid = top_module.wire()
        top_module.lines.append(f"  mlse_lane u_lane_{index} (.adc_fclk(adc_fclk_{index}), "
                                f".adc_data(adc_data_{index}), .core_clk({branch}), .frm_valid({valid}));")
        registered = top_module.register(f"u_frm_valid_{index}", root, valid)
        top_module.cell("BUFx2", f"u_frm_out_{index}", {"A": registered, "Y": f"frm_valid_{index}"})
    return top_module.text()


# A SPEF with one small net: every other net then carries its pin loads
# alone, which is enough for the self-test.
def spef(design, port):
    return "\n".join([
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "tiny_design.py"',
        '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "",
        f"*D_NET {port} 0.1", "*CONN", f"*P {port} O", "*CAP", f"1 {port} 0.1", "*END", ""])


def main():
    parser = argparse.ArgumentParser(description="small two-level netlist for the timing checks' self-test")
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--out", type=Path, required=True)
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "mlse_lane.v").write_text(lane(options.fault))
    (options.out / "mlse_top.v").write_text(top(options.fault))
    (options.out / "mlse_lane.spef").write_text(spef("mlse_lane", "frm_valid"))
    (options.out / "mlse_top.spef").write_text(spef("mlse_top", "frm_valid_0"))


if __name__ == "__main__":
    main()
