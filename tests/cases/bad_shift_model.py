#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_shift_model.py  Writes the shift model bad input from bad_model.lib
# ----------------------------------------------------------------------------

src=open('tests/cases/bad_model.lib').read()
head_end=src.index('  cell ("alkalurops_cal") {')
types=src[src.index('  type (adc_data)'):head_end]
def setup_hold(clock):
    return ('      timing() {\n        related_pin : "%s";\n        timing_type : setup_rising;\n'
            '        rise_constraint(scalar) { values("40"); }\n        fall_constraint(scalar) { values("40"); }\n      }\n'
            '      timing() {\n        related_pin : "%s";\n        timing_type : hold_rising;\n'
            '        rise_constraint(scalar) { values("10"); }\n        fall_constraint(scalar) { values("10"); }\n      }\n') % (clock, clock)
def edge(clock, delay, kind="rising_edge", indent="      "):
    t=('timing() {\n  related_pin : "%s";\n  timing_type : %s;\n  cell_rise(scalar) { values("%d"); }\n'
       '  cell_fall(scalar) { values("%d"); }\n  rise_transition(scalar) { values("20"); }\n'
       '  fall_transition(scalar) { values("20"); }\n}\n') % (clock, kind, delay, delay)
    return "".join(indent+l+"\n" for l in t.splitlines())
def plain(name, clock=False):
    return '    pin("%s") {\n      direction : input;\n%s      capacitance : 0.5;\n    }\n' % (
        name, "      clock : true;\n" if clock else "")
def inbus(name, clock):
    return '    bus("%s") {\n      bus_type : %s;\n      direction : input;\n      capacitance : 0.5;\n%s    }\n' % (
        name, name, setup_hold(clock))
def inpin(name, clock):
    return '    pin("%s") {\n      direction : input;\n      capacitance : 0.5;\n%s    }\n' % (name, setup_hold(clock))
def outbus(name, clock, delay):
    return '    bus("%s") {\n      bus_type : %s;\n      direction : output;\n%s    }\n' % (name, name, edge(clock, delay))
def outpin(name, clock, delay):
    return '    pin("%s") {\n      direction : output;\n%s    }\n' % (name, edge(clock, delay))
scan_out = '    bus("scan_out") {\n      bus_type : scan_out;\n      direction : output;\n'
for bit in range(8):
    scan_out += '      pin("scan_out[%d]") {\n' % bit
    if bit != 5:
        scan_out += edge("tst_clk", 380, indent="        ")
    scan_out += '      }\n'
scan_out += '    }\n'
hop_clk = '    pin("hop_clk") {\n      direction : output;\n      clock : true;\n' + edge("tst_clk", 400, "combinational") + '    }\n'
cell = ('  cell ("alkalurops_cal") {\n' + plain("clk_smp") + plain("rst_n") + inbus("adc_data","tst_clk")
        + inpin("adc_valid","tst_clk") + outbus("chz_data","tst_clk",450) + outpin("chz_valid","tst_clk",450)
        + hop_clk + outbus("hop_idx","tst_clk",420) + plain("ring_clk") + plain("ring_rst_n")
        + inbus("ring_in","tst_clk") + outbus("ring_out","tst_clk",500) + plain("tst_clk", True)
        + plain("tst_mode") + plain("scan_en") + inbus("scan_in","tst_clk") + scan_out + '  }\n}\n')
rule = "/* " + "-" * 76 + " */\n"
title = "/* %-76s */\n" % "bad_shift_model.lib  Made by bad_shift_model.py, scan_out[5] has no arcs"
header = rule + title + rule + src[src.index('\nlibrary'):src.index('  type (adc_data)')].replace(
    "alkalurops_cal_SS", "alkalurops_cal_shift_SS")
open('tests/cases/bad_shift_model.lib','w').write(header+types+cell)
