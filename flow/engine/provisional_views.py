#!/usr/bin/env python3
# Provisional LEF and Liberty views of merge and bank, sized by hand, for the
# top's synthesis and early checks before the partitions have real views.
import sys

SITE_W, ROW_H = 0.054, 0.27


def bank_pins():
    ins = [("clk_core", 1), ("reset_n", 1), ("scan_en", 1), ("scan_in", 3),
           ("dispatch_valid", 1), ("dispatch_op", 1), ("dispatch_set", 8), ("dispatch_tag", 14),
           ("dispatch_ts", 48), ("dispatch_quote", 128), ("dispatch_slot", 6)]
    outs = [("scan_out", 3), ("result_valid", 1), ("result_slot", 6), ("result_found", 1),
            ("result_ref_ts", 48), ("result_quote", 128), ("result_evt_ts", 48), ("evict", 1),
            ("credit_window", 1)]
    return ins, outs


def merge_pins():
    west_in = [("ref_tvalid", 1), ("ref_tdata", 256), ("ref_tuser", 1),
               ("evt_tvalid", 1), ("evt_tdata", 256), ("evt_tuser", 1)]
    west_out = [("ref_tready", 1), ("evt_tready", 1)]
    east_in = [("clk_core", 1), ("reset_n", 1), ("scan_en", 1), ("scan_in", 2),
               ("credit_window", 4), ("credit_slot", 1)]
    east_out = [("scan_out", 2), ("event_valid", 1), ("event_slot", 6), ("event_record", 256),
                ("late", 2), ("ready", 1)]
    for b in range(4):
        east_out += [(f"dispatch{b}_valid", 1), (f"dispatch{b}_op", 1), (f"dispatch{b}_set", 8),
                     (f"dispatch{b}_tag", 14), (f"dispatch{b}_ts", 48), (f"dispatch{b}_quote", 128),
                     (f"dispatch{b}_slot", 6)]
    return west_in, west_out, east_in, east_out


def bits(ports):
    out = []
    for name, width in ports:
        if width == 1:
            out.append(name)
        else:
            out += [f"{name}[{i}]" for i in range(abs(width))]
    return out


def lef_pin(name, direction, layer, rect):
    x0, y0, x1, y1 = rect
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n"
            f"      LAYER {layer} ;\n        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"
            f"    END\n  END {name}\n")


def lef_supply(width, height):
    text = ""
    for net, use, first in (("VDD", "POWER", 2.7), ("VSS", "GROUND", 5.4)):
        text += f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n"
        y = first
        while y + 0.144 < height - 1.0:
            text += f"        RECT 0.000 {y - 0.144:.3f} {width:.3f} {y + 0.144:.3f} ;\n"
            y += 5.4
        text += f"    END\n  END {net}\n"
    return text


def lef_macro(name, width, height, pins):
    text = (f"MACRO {name}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {name} 0 0 ;\n"
            f"  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n")
    for pin in pins:
        text += lef_pin(*pin)
    text += lef_supply(width, height)
    text += "  OBS\n"
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        text += f"    LAYER {layer} ;\n      RECT 0.000 0.000 {width:.3f} {height:.3f} ;\n"
    text += f"  END\nEND {name}\n"
    return text


def make_bank(width, height):
    ins, outs = bank_pins()
    names = [(n, "INPUT") for n in bits(ins)] + [(n, "OUTPUT") for n in bits(outs)]
    step = 0.192
    x = 0.012 + 0.048 * round((width - step * len(names)) / 2 / 0.048)
    pins = []
    for name, direction in names:
        pins.append((name, direction, "M5", (x - 0.012, 0.0, x + 0.012, 0.2)))
        x += step
    return lef_macro("bank", width, height, pins)


def make_merge(width, height):
    west_in, west_out, east_in, east_out = merge_pins()
    pins = []
    west = [(n, "INPUT") for n in bits(west_in)] + [(n, "OUTPUT") for n in bits(west_out)]
    y = 0.012 + 0.048 * round((height / 2 - 0.096 * len(west) / 2) / 0.048)
    for name, direction in west:
        pins.append((name, direction, "M4", (0.0, y - 0.012, 0.2, y + 0.012)))
        y += 0.096
    east = [(n, "INPUT") for n in bits(east_in)] + [(n, "OUTPUT") for n in bits(east_out)]
    # every second M4 and M6 track, filled outwards from the middle of the east edge
    m4 = [0.012 + 0.096 * k for k in range(int(height / 0.096))]
    m6 = [0.016 + 0.128 * k for k in range(int(height / 0.128))]
    slots = sorted([(abs(y - height / 2), "M4", y) for y in m4] +
                   [(abs(y - height / 2), "M6", y) for y in m6])
    for (name, direction), (_, layer, y) in zip(east, slots):
        half = 0.012 if layer == "M4" else 0.016
        pins.append((name, direction, layer, (width - 0.2, y - half, width, y + half)))
    return lef_macro("merge", width, height, pins)


def lib_cell(name, area, ins, outs, corner):
    clock_to_out, insertion, setup, hold = {
        "slow": (260, 150, 60, 20), "typ": (180, 100, 45, 15), "fast": (120, 70, 35, 10)}[corner]
    text = f"  cell({name}) {{\n    area : {area:.1f};\n    dont_use : true;\n    dont_touch : true;\n"

    def body(direction, is_clock):
        if is_clock:
            arcs = ""
            for kind, value in (("min_clock_tree_path", insertion - 10), ("max_clock_tree_path", insertion)):
                arcs += (f"      timing() {{\n        related_pin : \"clk_core\";\n        timing_type : {kind};\n"
                         f"        timing_sense : positive_unate;\n"
                         f"        cell_rise(scalar) {{ values(\"{value}\"); }}\n"
                         f"        cell_fall(scalar) {{ values(\"{value}\"); }}\n      }}\n")
            return f"      direction : input;\n      clock : true;\n      capacitance : 2.0;\n{arcs}"
        if direction == "input":
            return ("      direction : input;\n      capacitance : 1.0;\n"
                    "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : setup_rising;\n"
                    f"        rise_constraint(scalar) {{ values(\"{setup}\"); }}\n"
                    f"        fall_constraint(scalar) {{ values(\"{setup}\"); }}\n      }}\n"
                    "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : hold_rising;\n"
                    f"        rise_constraint(scalar) {{ values(\"{hold}\"); }}\n"
                    f"        fall_constraint(scalar) {{ values(\"{hold}\"); }}\n      }}\n")
        return ("      direction : output;\n      max_capacitance : 40.0;\n"
                "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n"
                f"        cell_rise(scalar) {{ values(\"{clock_to_out}\"); }}\n"
                f"        cell_fall(scalar) {{ values(\"{clock_to_out}\"); }}\n"
                "        rise_transition(scalar) { values(\"25\"); }\n"
                "        fall_transition(scalar) { values(\"25\"); }\n      }\n")

    for ports, direction in ((ins, "input"), (outs, "output")):
        for port, width in ports:
            if width == 1:
                text += f"    pin({port}) {{\n{body(direction, port == 'clk_core')}    }}\n"
            else:
                text += (f"    bus({port}) {{\n      bus_type : bus{abs(width)};\n"
                         f"{body(direction, False)}    }}\n")
    return text + "  }\n"


def lib_file(name, area, ins, outs, corner):
    widths = sorted({abs(w) for _, w in ins + outs if w != 1})
    text = (f"library({name}_{corner}) {{\n  delay_model : table_lookup;\n  time_unit : \"1ps\";\n"
            "  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n  capacitive_load_unit(1,ff);\n"
            "  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";\n"
            "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n"
            "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n"
            "  slew_lower_threshold_pct_rise : 10;\n  slew_upper_threshold_pct_rise : 90;\n"
            "  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_fall : 90;\n"
            "  nom_process : 1;\n  nom_voltage : 0.7;\n  nom_temperature : 25;\n")
    for w in widths:
        text += (f"  type(bus{w}) {{\n    base_type : array;\n    data_type : bit;\n    bit_width : {w};\n"
                 f"    bit_from : {w - 1};\n    bit_to : 0;\n    downto : true;\n  }}\n")
    return text + lib_cell(name, area, ins, outs, corner) + "}\n"


def main():
    bank_w, bank_h = float(sys.argv[1]), float(sys.argv[2])
    merge_w, merge_h = float(sys.argv[3]), float(sys.argv[4])
    header = "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
    with open("bank.lef", "w") as f:
        f.write(header + make_bank(bank_w, bank_h) + "\nEND LIBRARY\n")
    with open("merge.lef", "w") as f:
        f.write(header + make_merge(merge_w, merge_h) + "\nEND LIBRARY\n")
    ins, outs = bank_pins()
    west_in, west_out, east_in, east_out = merge_pins()
    for corner in ("slow", "typ", "fast"):
        with open(f"bank_{corner}.lib", "w") as f:
            f.write(lib_file("bank", bank_w * bank_h, ins, outs, corner))
        with open(f"merge_{corner}.lib", "w") as f:
            f.write(lib_file("merge", merge_w * merge_h, west_in + east_in, west_out + east_out, corner))


main()
