"""Tests of the strict antenna judge (signoff/strict_antenna.py) on the reports in tests/cases/strict_antenna."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / 'signoff' / 'strict_antenna.py'
CASES = ROOT / 'tests' / 'cases' / 'strict_antenna'


def judge(tmp_path, name=None, text=None):
    report = CASES / f'{name}.lyrdb'
    if text is not None:
        report = tmp_path / 'report.lyrdb'
        report.write_text(text)
    summary = tmp_path / 'summary.txt'
    result = subprocess.run([sys.executable, str(SCRIPT), 'judge', '--level', 'stub_finder', '--report', str(report),
                             '--summary', str(summary)], capture_output=True, text=True)
    print(result.stdout)
    lines = summary.read_text().splitlines() if summary.exists() else []
    return result, lines


def items(lines):
    return [line.split() for line in lines if line.startswith('Ant.')]


def test_ratio_over_limit_fails(tmp_path):
    result, lines = judge(tmp_path, 'ratio_232')
    assert result.returncode == 1
    assert 'strict_antenna: FAIL stub_finder: 1 of 2 over the limit' in result.stdout
    assert 'over_limit 1' in lines
    assert items(lines) == [['Ant.b', 'Metal3', '232.000', '1204.565', '310.570', 'over_limit'],
                            ['Ant.b', 'Metal2', '208.400', '1204.565', '310.570', 'within_limit']]


def test_ratio_inside_limit_passes_and_is_listed(tmp_path):
    result, lines = judge(tmp_path, 'ratio_215')
    assert result.returncode == 0, result.stdout
    assert 'strict_antenna: PASS stub_finder: none over 220, 1 listed' in result.stdout
    assert 'items 1' in lines and 'over_limit 0' in lines
    assert items(lines) == [['Ant.b', 'Metal4', '215.000', '2710.165', '98.970', 'within_limit']]


def test_malformed_report_is_an_error(tmp_path):
    result, lines = judge(tmp_path, 'malformed')
    assert result.returncode == 2
    assert 'FAIL stub_finder: cannot read report' in result.stdout
    assert lines == []


def test_missing_report_is_an_error(tmp_path):
    result, _ = judge(tmp_path, 'absent')
    assert result.returncode == 2
    assert 'cannot read report' in result.stdout


def test_report_without_categories_is_an_error(tmp_path):
    text = (CASES / 'ratio_215.lyrdb').read_text()
    start = text.index(' <categories>')
    end = text.index(' </categories>') + len(' </categories>')
    result, _ = judge(tmp_path, text=text[:start] + ' <categories>\n </categories>' + text[end:])
    assert result.returncode == 2
    assert 'no categories' in result.stdout


def test_missing_category_is_an_error(tmp_path):
    text = (CASES / 'ratio_215.lyrdb').read_text()
    text = '\n'.join(line for line in text.splitlines() if '<name>Ant.d_Via3</name>' not in line)
    result, _ = judge(tmp_path, text=text)
    assert result.returncode == 2
    assert 'categories missing' in result.stdout and 'Ant.d_Via3' in result.stdout


def test_unknown_category_is_an_error(tmp_path):
    text = (CASES / 'ratio_215.lyrdb').read_text().replace("'Ant.b_Metal4'", "'Ant.x_Metal4'")
    result, _ = judge(tmp_path, text=text)
    assert result.returncode == 2
    assert "unknown category 'Ant.x_Metal4'" in result.stdout


def test_item_without_its_ratio_is_an_error(tmp_path):
    text = (CASES / 'ratio_215.lyrdb').read_text().replace('[#sum_m1_m4] float: 215', '[#sum_m1_m4] float: high')
    result, _ = judge(tmp_path, text=text)
    assert result.returncode == 2
    assert 'unreadable ratio' in result.stdout
    text = (CASES / 'ratio_215.lyrdb').read_text().replace("'Ant.b_Metal4'", "'Ant.b_Metal5'")
    result, _ = judge(tmp_path, text=text)
    assert result.returncode == 2
    assert 'has no value sum_m1_m5' in result.stdout


def test_item_of_another_rule_fails(tmp_path):
    text = (CASES / 'ratio_215.lyrdb').read_text().replace("'Ant.b_Metal4'", "'Ant.g'")
    result, lines = judge(tmp_path, text=text)
    assert result.returncode == 1
    assert items(lines) == [['Ant.g', '-', '-', '2710.165', '98.970', 'over_limit']]
    text = (CASES / 'ratio_215.lyrdb').read_text().replace("'Ant.b_Metal4'", "'Ant.d_Via2'")
    text = text.replace('[#sum_m1_m4] float: 215', '[#sum_v1_v2] float: 21.5')
    result, lines = judge(tmp_path, text=text)
    assert result.returncode == 1
    assert items(lines) == [['Ant.d', 'Via2', '21.500', '2710.165', '98.970', 'over_limit']]


def test_missing_layout_and_plain_deck_fail_before_klayout(tmp_path):
    deck = tmp_path / 'antenna.drc'
    deck.write_text("diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")\n")
    gds = tmp_path / 'top.gds'
    command = [sys.executable, str(SCRIPT), 'run', '--level', 'stub_finder', '--deck', str(deck),
               '--out', str(tmp_path / 'out')]
    result = subprocess.run(command + ['--gds', str(gds)], capture_output=True, text=True)
    assert result.returncode == 2
    assert 'FAIL stub_finder: no GDS at' in result.stdout
    gds.write_bytes(b'\0' * 16)
    result = subprocess.run(command + ['--gds', str(gds)], capture_output=True, text=True)
    assert result.returncode == 2
    assert 'lacks the strict edits' in result.stdout
