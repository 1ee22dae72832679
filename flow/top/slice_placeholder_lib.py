"""Liberty of a zrb_slice placeholder, used until the slice has a placed database.

Every slice output comes from a flop and every input goes to one, so each data pin gets a
clk_rb arc with ideal-clock figures of a flop near the pin.
"""

import json
import sys

CORNERS = {"SS": (0.63, 100), "TT": (0.70, 25), "FF": (0.77, 0)}

# ideal clock, ps and fF
CLOCK_TO_OUTPUT = {"SS": 90, "TT": 60, "FF": 45}
SETUP = {"SS": 60, "TT": 40, "FF": 30}
HOLD = {"SS": 10, "TT": 8, "FF": 6}
OUTPUT_SLEW = 25
INPUT_CAP = 0.6


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value}"); }}'


def constraint(kind, value):
    return [
        "timing () {",
        '  related_pin : "clk_rb";',
        f"  timing_type : {kind}_rising;",
        f"  {scalar('rise_constraint', value)}",
        f"  {scalar('fall_constraint', value)}",
        "}",
    ]


def pin_body(name, direction, corner):
    lines = [f"direction : {direction};"]
    if name == "clk_rb":
        return lines + ["clock : true;", f"capacitance : {INPUT_CAP};"]
    if direction == "input":
        return lines + [f"capacitance : {INPUT_CAP};"] + constraint("setup", SETUP[corner]) + constraint("hold", HOLD[corner])
    return lines + [
        "timing () {",
        '  related_pin : "clk_rb";',
        "  timing_type : rising_edge;",
        f"  {scalar('cell_rise', CLOCK_TO_OUTPUT[corner])}",
        f"  {scalar('cell_fall', CLOCK_TO_OUTPUT[corner])}",
        f"  {scalar('rise_transition', OUTPUT_SLEW)}",
        f"  {scalar('fall_transition', OUTPUT_SLEW)}",
        "}",
    ]


def library(ports, corner, area):
    volts, degrees = CORNERS[corner]
    widths = sorted({len(port["bits"]) for port in ports.values() if len(port["bits"]) > 1})
    out = [
        f"library (zrb_slice_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        f"  nom_process : 1;",
        f"  nom_temperature : {degrees};",
        f"  nom_voltage : {volts};",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1;",
        f"  voltage_map (VDD, {volts});",
        "  voltage_map (VSS, 0);",
    ]
    for width in widths:
        out += [f"  type (bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "    downto : true;", "  }"]
    out += ["  cell (zrb_slice) {", f"    area : {area:.3f};", "    dont_use : true;", "    dont_touch : true;",
            "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
            "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }"]
    for name, port in ports.items():
        body = pin_body(name, port["direction"], corner)
        if len(port["bits"]) > 1:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{len(port['bits'])};"]
        else:
            out += [f"    pin ({name}) {{"]
        out += [f"      {line}" for line in body]
        out += ['      related_power_pin : "VDD";', '      related_ground_pin : "VSS";', "    }"]
    out += ["  }", "}"]
    return "\n".join(out) + "\n"


def main():
    ports_json, width, height, folder = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    with open(ports_json) as handle:
        ports = json.load(handle)["modules"]["zrb_slice"]["ports"]
    for corner in CORNERS:
        with open(f"{folder}/zrb_slice_{corner}.lib", "w") as handle:
            handle.write(library(ports, corner, width * height))


if __name__ == "__main__":
    main()
