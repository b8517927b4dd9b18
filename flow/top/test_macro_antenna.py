"""Tests of the SRAM antenna procs (flow/top/macro_antenna.tcl) on the small cases in tests/cases/macro_antenna.

The procs run in tclsh. The database and the checker are stubs written here: one block with one macro
instance u_ram whose pins ADDR[4] and DIN[0] sit on the nets net_addr and net_din, and a check_antennas
that writes the case file of the net asked for as its report.
"""

import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'top' / 'macro_antenna.tcl'
CASES = ROOT / 'tests' / 'cases' / 'macro_antenna'

STUBS = r'''
namespace eval ord {}
proc ord::get_db_block {} { return blk }
proc blk {method} { if {$method eq "getInsts"} { return {inst_ram inst_buf} }; error "blk $method" }
proc inst_ram {method} {
  switch $method { getMaster { return mst_ram } getITerms { return {it_addr it_din it_out} } }
  error "inst_ram $method"
}
proc inst_buf {method} {
  switch $method { getMaster { return mst_buf } getITerms { return {it_buf} } }
  error "inst_buf $method"
}
proc mst_ram {method} { return SRAMX }
proc mst_buf {method} { return BUF }
foreach {iterm mterm net} {it_addr ADDR[4] net_addr it_din DIN[0] net_din it_out DOUT[0] net_out it_buf A net_addr} {
  proc $iterm {method} "switch \$method { getMTerm { return mt_$iterm } getNet { return $net } }"
  proc mt_$iterm {method} [list return $mterm]
  proc $net {method} "switch \$method { getName { return $net } isSpecial { return 0 } }"
}
set ::checked {}
proc check_antennas {args} {
  set option(-net) [lindex $args [expr {[lsearch $args -net] + 1}]]
  set option(-report_file) [lindex $args [expr {[lsearch $args -report_file] + 1}]]
  lappend ::checked $option(-net)
  set case [expr {[info exists ::case($option(-net))] ? $::case($option(-net)) : "$option(-net).txt"}]
  file copy -force [file join $::cases $case] $option(-report_file)
  return 0
}
'''


def run(tmp_path, body, lefs=('sram.lef',), cases=None):
    cases = cases or {}
    setting = ''.join(f'set ::case({net}) {name}\n' for net, name in cases.items())
    lef_list = ' '.join(str(CASES / name) for name in lefs)
    driver = tmp_path / 'driver.tcl'
    driver.write_text(f'set ::cases {CASES}\n{STUBS}\n{setting}source {SCRIPT}\n'
                      f'macro_antenna_load [list {lef_list}]\n{body}\n')
    return subprocess.run([shutil.which('tclsh'), str(driver)], capture_output=True, text=True, cwd=tmp_path)


def read_report(path):
    rows = {}
    for line in path.read_text().splitlines():
        if not line.startswith('#'):
            words = line.split()
            rows[words[1]] = words
    return rows


def test_load_keeps_inputs_only(tmp_path):
    result = run(tmp_path, 'puts [dict get $::macro_antenna_internal SRAMX/ADDR\\[4\\]]\n'
                           'puts [dict exists $::macro_antenna_internal SRAMX/DOUT\\[0\\]]\n'
                           'puts [dict get $::macro_antenna_gates SRAMX/DIN\\[0\\]]')
    assert result.returncode == 0, result.stderr
    assert result.stdout.split('\n')[1:4] == ['74.2589', '0', '0.20085']


def test_lef_without_antenna_values_fails(tmp_path):
    result = run(tmp_path, '', lefs=('sram.lef', 'plain.lef'))
    assert result.returncode != 0
    assert 'no input with antenna values' in result.stderr


def test_pin_over_the_limit(tmp_path):
    report = tmp_path / 'macro.txt'
    result = run(tmp_path, f'set over [macro_antenna_pins 190 200 {report}]\nputs "OVER $over"\n'
                           'puts "CHECKED [lsort $::checked]"')
    assert result.returncode == 0, result.stderr
    # Metal4 is the worst layer without a diode: 154.90 + 74.2589; Metal5 reaches a diode
    # (required 14136) and is not counted; DIN[0] reads 65.00 + 20.0
    assert 'OVER {net_addr u_ram/ADDR[4]} {154.90 229.15890000000002}' in result.stdout
    assert 'CHECKED net_addr net_din' in result.stdout
    rows = read_report(report)
    assert list(rows) == ['u_ram/ADDR[4]']
    assert rows['u_ram/ADDR[4]'][2:] == ['Metal4', '154.90', '229.16', 'over']
    assert '1 macro inputs over the limit, worst total 229.16' in report.read_text()


def test_pin_under_a_higher_limit(tmp_path):
    report = tmp_path / 'macro.txt'
    result = run(tmp_path, f'puts "OVER [macro_antenna_pins 230 200 {report}]"')
    assert result.returncode == 0, result.stderr
    assert 'OVER \n' in result.stdout
    assert '0 macro inputs over the limit, worst total 229.16' in report.read_text()


def test_unreadable_report_fails(tmp_path):
    result = run(tmp_path, f'macro_antenna_pins 190 200 {tmp_path / "macro.txt"}',
                 cases={'net_addr': 'net_unreadable.txt'})
    assert result.returncode != 0
    assert 'cannot read the checker' in result.stderr


def test_report_without_ratios_fails(tmp_path):
    result = run(tmp_path, f'macro_antenna_pins 190 200 {tmp_path / "macro.txt"}',
                 cases={'net_din': 'net_empty.txt'})
    assert result.returncode != 0
    assert 'has no cumulative ratio' in result.stderr
