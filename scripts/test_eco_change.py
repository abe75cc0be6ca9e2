#!/usr/bin/env python3
"""Tests of eco_change.py on small hand-written netlists."""

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, 'eco_change.py')

LIBERTY = r'''
library (tiny) {
  type (two) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; downto : true; }
  cell (inv) { area : 1; pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (buf) { area : 1; pin (A) { direction : input; } pin (X) { direction : output; function : "A"; } }
  cell (and2) { area : 2; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A*B)"; } }
  cell (or2) { area : 2; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A+B)"; } }
  cell (nand2) { area : 2; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A B)"; } }
  cell (xor2) { area : 3; pin (A) { direction : input; } pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A^B)"; } }
  cell (tiehi) { area : 1; pin (L_HI) { direction : output; function : "1"; } }
  cell (tielo) { area : 1; pin (L_LO) { direction : output; function : "0"; } }
  cell (diode) { area : 1; pin (A) { direction : input; } }
  cell (fill) { area : 1; }
  cell (dff) {
    area : 10;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "D"; clear : "!RESET_B"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (sdff) {
    area : 12;
    ff (IQ, IQN) { clocked_on : "CLK"; next_state : "(SCE*SCD)+(!SCE*D)"; clear : "!RESET_B"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (RESET_B) { direction : input; }
    pin (SCD) { direction : input; }
    pin (SCE) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (lockup) {
    area : 8;
    latch (IQ, IQN) { enable : "!GATE_N"; data_in : "D"; clear : "!RESET_B"; }
    pin (D) { direction : input; }
    pin (GATE_N) { direction : input; clock : true; }
    pin (RESET_B) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (blk) {
    area : 100;
    pin (clk) { direction : input; clock : true; }
    bus (din) { bus_type : two; direction : input; }
    pin (scan_in) { direction : input; }
    pin (dout) { direction : output; }
  }
}
'''

PORTS = '''(clk, rst_n, scan_en, scan_mode, scan_in, a, b, c, d, en, g, y, z, w, scan_out);
 input clk, rst_n, scan_en, scan_mode, scan_in, a, b, c, d, en;
 input [13:0] g;
 output y, z, w, scan_out;'''

# Routed netlist: scan flops in one chain with a lockup latch, port buffers, a diode, a fill cell.
OLD = f'''module top {PORTS}
 wire a_b, n1, q1, lock_tie, lock_q, n2, n2b, q2, mo, q4, t5, n5, q5, q6, n6, q7, q8;
 buf ib_a (.A(a), .X(a_b));
 and2 u1 (.A(a_b), .B(b), .X(n1));
 diode d1 (.A(n1));
 sdff r1 (.CLK(clk), .D(n1), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q1));
 lockup scan_lockup_0 (.D(q1), .GATE_N(clk), .RESET_B(lock_tie), .Q(lock_q));
 tiehi scan_lockup_0_tie (.L_HI(lock_tie));
 xor2 u2 (.A(a_b), .B(c), .X(n2));
 buf u2b (.A(n2), .X(n2b));
 sdff r2 (.CLK(clk), .D(n2b), .RESET_B(rst_n), .SCD(lock_q), .SCE(scan_en), .Q(q2));
 buf ybuf (.A(q1), .X(y));
 buf zbuf (.A(q2), .X(z));
 blk m1 (.clk(clk), .din({{q2, a_b}}), .scan_in(scan_in), .dout(mo));
 sdff r4 (.CLK(clk), .D(mo), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(q4));
 tiehi t5c (.L_HI(t5));
 and2 u5 (.A(g[0]), .B(t5), .X(n5));
 sdff r5 (.CLK(clk), .D(n5), .RESET_B(rst_n), .SCD(q4), .SCE(scan_en), .Q(q5));
 sdff r6 (.CLK(clk), .D(c), .RESET_B(rst_n), .SCD(q5), .SCE(scan_en), .Q(q6));
 and2 u6 (.A(q6), .B(d), .X(n6));
 sdff r7 (.CLK(clk), .D(n6), .RESET_B(rst_n), .SCD(q6), .SCE(scan_en), .Q(q7));
 buf sbuf (.A(q7), .X(scan_out));
 and2 uw (.A(q4), .B(c), .X(w));
 dff r8 (.CLK(clk), .D(w), .RESET_B(rst_n), .Q(q8));
 fill f1 ();
endmodule
'''

# Synthesis of the same function: plain flops, no scan, no buffers.
SAME = f'''module top {PORTS}
 wire n1, q1, n2, mo, q4, n5, q5, q6, n6, q7, q8;
 and2 s1 (.A(a), .B(b), .X(n1));
 dff r1 (.CLK(clk), .D(n1), .RESET_B(rst_n), .Q(q1));
 xor2 s2 (.A(c), .B(a), .X(n2));
 dff r2 (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(z));
 assign y = q1;
 blk m1 (.clk(clk), .din({{z, a}}), .scan_in(scan_in), .dout(mo));
 dff r4 (.CLK(clk), .D(mo), .RESET_B(rst_n), .Q(q4));
 and2 s5 (.A(g[0]), .B(1'b1), .X(n5));
 dff r5 (.CLK(clk), .D(n5), .RESET_B(rst_n), .Q(q5));
 dff r6 (.CLK(clk), .D(c), .RESET_B(rst_n), .Q(q6));
 and2 s6 (.A(q6), .B(d), .X(n6));
 dff r7 (.CLK(clk), .D(n6), .RESET_B(rst_n), .Q(q7));
 and2 sw (.A(c), .B(q4), .X(w));
 dff r8 (.CLK(clk), .D(w), .RESET_B(rst_n), .Q(q8));
 tielo so (.L_LO(scan_out));
endmodule
'''


def rare_condition():
    """g == 14'h2a5c as an AND chain, so that random patterns almost never hit it."""
    lines, literals = [], []
    for bit in range(14):
        if (0x2a5c >> bit) & 1:
            literals.append(f'g[{bit}]')
        else:
            lines.append(f' inv h_inv{bit} (.A(g[{bit}]), .Y(h_lit{bit}));')
            literals.append(f'h_lit{bit}')
    previous = literals[0]
    for bit in range(1, 14):
        lines.append(f' and2 h_and{bit} (.A({previous}), .B({literals[bit]}), .X(h_{bit}));')
        previous = f'h_{bit}'
    wires = [f'h_lit{bit}' for bit in range(14) if not (0x2a5c >> bit) & 1] + [f'h_{bit}' for bit in range(1, 14)]
    return ', '.join(wires), '\n'.join(lines), previous


RARE_WIRES, RARE_CELLS, RARE_HIT = rare_condition()

# The change: r1 takes a OR b, new register r3, y gated by en, partition pin din[0] from a XOR d,
# r5 flips on a rare value of g, r6 goes and r7 takes d.
NEW = f'''module top {PORTS}
 wire m1n, q1, m2, m3, q3, m5, mo, q4, m6, q5, q7, n8, q8, {RARE_WIRES};
 or2 s1 (.A(a), .B(b), .X(m1n));
 dff r1 (.CLK(clk), .D(m1n), .RESET_B(rst_n), .Q(q1));
 xor2 s2 (.A(a), .B(c), .X(m2));
 dff r2 (.CLK(clk), .D(m2), .RESET_B(rst_n), .Q(z));
 nand2 s3 (.A(m2), .B(d), .Y(m3));
 dff r3 (.CLK(clk), .D(m3), .RESET_B(rst_n), .Q(q3));
 and2 s4 (.A(q1), .B(en), .X(y));
 xor2 s5 (.A(a), .B(d), .X(m5));
 blk m1 (.clk(clk), .din({{z, m5}}), .scan_in(scan_in), .dout(mo));
 dff r4 (.CLK(clk), .D(mo), .RESET_B(rst_n), .Q(q4));
{RARE_CELLS}
 xor2 s6 (.A(g[0]), .B({RARE_HIT}), .X(m6));
 dff r5 (.CLK(clk), .D(m6), .RESET_B(rst_n), .Q(q5));
 dff r7 (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q7));
 or2 sw (.A(q4), .B(c), .X(w));
 and2 s8 (.A(q4), .B(c), .X(n8));
 dff r8 (.CLK(clk), .D(n8), .RESET_B(rst_n), .Q(q8));
 tielo so (.L_LO(scan_out));
endmodule
'''

PLACES = {
    'ib_a': (10, 10), 'u1': (20, 10), 'd1': (22, 10), 'r1': (30, 10), 'scan_lockup_0': (35, 10),
    'scan_lockup_0_tie': (36, 12), 'u2': (20, 40), 'u2b': (60, 40), 'r2': (30, 40), 'ybuf': (90, 10),
    'zbuf': (90, 40), 'm1': (50, 70), 'r4': (70, 70), 't5c': (10, 90), 'u5': (20, 90), 'r5': (30, 90),
    'r6': (40, 90), 'u6': (50, 90), 'r7': (60, 90), 'sbuf': (90, 90), 'uw': (80, 70), 'r8': (85, 75), 'f1': (0, 0),
}
PIN_PLACES = {'a': (0, 10), 'b': (0, 12), 'c': (0, 40), 'd': (0, 60), 'en': (100, 12), 'y': (100, 10),
              'z': (100, 40), 'w': (100, 70), 'clk': (50, 0), 'scan_in': (0, 0), 'scan_out': (100, 90)}


# Each eco_* call prints its words joined by |
TCL_STUBS = r'''foreach command {eco_net eco_cell eco_connect eco_disconnect eco_remove eco_clock eco_register} {
    proc $command {args} "puts \[join \[list $command {*}\$args\] |\]"
}
source [lindex $argv 0]
'''


def read(path):
    with open(path) as handle:
        return handle.read()


def write_def(path):
    masters = {}
    for line in OLD.splitlines():
        words = line.split()
        if len(words) > 2 and words[1] in PLACES:
            masters[words[1]] = words[0]
    lines = ['VERSION 5.8 ;', 'DESIGN top ;', 'UNITS DISTANCE MICRONS 1000 ;', f'COMPONENTS {len(PLACES)} ;']
    for name, (x, y) in PLACES.items():
        lines.append(f'    - {name} {masters[name]} + PLACED ( {x * 1000} {y * 1000} ) N ;')
    lines += ['END COMPONENTS', f'PINS {len(PIN_PLACES)} ;']
    for name, (x, y) in PIN_PLACES.items():
        lines += [f'    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL',
                  '      + PORT', '        + LAYER Metal2 ( -100 -100 ) ( 100 100 )',
                  f'        + PLACED ( {x * 1000} {y * 1000} ) N ;']
    lines += ['END PINS', 'END DESIGN']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


class EcoChangeTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = lambda name: os.path.join(self.folder.name, name)
        for name, text in (('tiny.lib', LIBERTY), ('old.v', OLD), ('same.v', SAME), ('new.v', NEW)):
            with open(self.path(name), 'w') as handle:
                handle.write(text)
        write_def(self.path('old.def'))

    def tearDown(self):
        self.folder.cleanup()

    def common(self):
        return ['--liberty', self.path('tiny.lib'), '--hold', 'scan_en=0', '--hold', 'scan_mode=0']

    def run_eco(self, new, tag, old='old.v'):
        command = [sys.executable, SCRIPT, '--old', self.path(old), '--old-def', self.path('old.def'),
                   '--new', self.path(new), *self.common(), '--prefix', 'eco1_', '--tie-high', 'tiehi',
                   '--tie-low', 'tielo', '--buffer', 'buf', '--report', self.path(f'{tag}.rst'),
                   '--tcl', self.path(f'{tag}.tcl'), '--netlist', self.path(f'{tag}.v')]
        result = subprocess.run(command, capture_output=True, text=True)
        tcl = read(self.path(f'{tag}.tcl')) if os.path.exists(self.path(f'{tag}.tcl')) else ''
        return result, tcl

    def check(self, edited):
        command = [sys.executable, SCRIPT, '--check', self.path(edited), '--new', self.path('new.v'), *self.common()]
        return subprocess.run(command, capture_output=True, text=True)

    def test_same_function_has_no_edits(self):
        result, tcl = self.run_eco('same.v', 'same')
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertRegex(result.stderr, r'\b0 of \d+ points differ')
        self.assertEqual(tcl.splitlines(), ['# Written by scripts/eco_change.py'])

    def test_change(self):
        result, tcl = self.run_eco('new.v', 'change')
        self.assertEqual(result.returncode, 0, result.stderr)
        report = read(self.path('change.rst'))
        self.assertTrue(report.startswith('.. Written by scripts/eco_change.py'))
        lines = tcl.splitlines()

        # Differing points, one row each
        for point in ('``r1/D``', '``r3/D``', '``r3/RESET_B``', '``r3/CLK``', '``m1/din[0]``', '``y``', '``w``',
                      '``r5/D``', '``r7/D``'):
            self.assertIn(point, report)
        self.assertRegex(result.stderr, r'\b9 of \d+ points differ')
        self.assertRegex(report, r'``r5/D``\s+register data\s+changed\s+SAT')

        # Changed D cone, with the old cone and its diode removed
        self.assertIn('eco_connect r1 D eco1_m1n', lines)
        for removed in ('u1', 'd1', 'u6', 'u5', 't5c', 'r6'):
            self.assertIn(f'eco_remove {removed}', lines)

        # New register: own master, clock request, scan step, D from a reused anchor
        self.assertEqual(len([line for line in lines if line.startswith('eco_cell r3 dff ')]), 1)
        self.assertIn('eco_clock r3 CLK clk', lines)
        self.assertIn('eco_register r3', lines)
        self.assertTrue({'eco_connect eco1_s3 A n2', 'eco_connect eco1_s3 A n2b'} & set(lines))

        # Partition pin from input ports, output port through its own buffer
        self.assertIn('eco_connect eco1_s5 A a_b', lines)
        self.assertIn('eco_connect m1 {din[0]} eco1_m5', lines)
        self.assertIn('eco_connect ybuf A eco1_y', lines)

        # A port net with other loads: they keep the old function on a net of their own, and the new
        # cell drives the port
        for line in ('eco_connect uw X eco1_w_old', 'eco_connect r8 D eco1_w_old', 'eco_connect eco1_sw X w'):
            self.assertIn(line, lines)

        # The removed scan flop leaves the chain closed
        self.assertIn('eco_connect r7 SCD q5', lines)

        # Same inputs, same bytes
        again, tcl_again = self.run_eco('new.v', 'again')
        self.assertEqual(tcl, tcl_again)

    def test_edits_read_as_tcl(self):
        result, tcl = self.run_eco('new.v', 'change')
        self.assertEqual(result.returncode, 0, result.stderr)
        stubs = self.path('stubs.tcl')
        with open(stubs, 'w') as handle:
            handle.write(TCL_STUBS)
        result = subprocess.run(['tclsh', stubs, self.path('change.tcl')], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stderr)
        calls = result.stdout.splitlines()
        self.assertEqual(len(calls), len(tcl.splitlines()) - 1)
        self.assertIn('eco_connect|m1|din[0]|eco1_m5', calls)
        self.assertIn('eco_connect|eco1_s6|A|g[0]', calls)

    def test_broken_edit_fails_the_check(self):
        result, tcl = self.run_eco('new.v', 'change')
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(self.check('change.v').returncode, 0)
        text = read(self.path('change.v'))
        broken = text.replace('.D(eco1_m1n)', '.D(b)')
        self.assertNotEqual(text, broken)
        with open(self.path('broken.v'), 'w') as handle:
            handle.write(broken)
        result = self.check('broken.v')
        self.assertEqual(result.returncode, 1)
        self.assertIn('r1/D', result.stderr)

    def test_bad_netlist_is_an_error(self):
        with open(self.path('bad.v'), 'w') as handle:
            handle.write(OLD.replace('and2 u1', 'and9 u1'))
        result, tcl = self.run_eco('new.v', 'bad', old='bad.v')
        self.assertEqual(result.returncode, 2)
        self.assertIn('and9', result.stderr)


if __name__ == '__main__':
    unittest.main()
