"""Tests of the tile's antenna view (flow/tile/antenna_view.py) on the small cases in tests/cases/antenna_view."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / 'flow' / 'tile' / 'antenna_view.py'
CASES = ROOT / 'tests' / 'cases' / 'antenna_view'


def run(tmp_path, def_text=None):
    tile_def = CASES / 'tile.def'
    if def_text is not None:
        tile_def = tmp_path / 'tile.def'
        tile_def.write_text(def_text)
    output = tmp_path / 'view.txt'
    result = subprocess.run([sys.executable, str(SCRIPT), str(tile_def), str(CASES / 'cells.lef'),
                             str(CASES / 'tech.lef'), str(output)], capture_output=True, text=True)
    lines = {}
    if output.exists():
        for line in output.read_text().splitlines():
            if not line.startswith('#'):
                words = line.split()
                lines[words[0]] = words[1:]
    return result, lines


def test_view_of_each_pin(tmp_path):
    result, lines = run(tmp_path)
    assert result.returncode == 0, result.stderr
    # a: the larger of the gate's two areas; 10 um of Metal2 and 4 um of Metal3 at 0.2 um, each
    # segment with a width squared for its ends, and a 0.2 x 0.2 um patch: 2.04 + 0.84 + 0.04 um2
    assert lines['a'][0] == 'input'
    assert float(lines['a'][1]) == pytest.approx(0.5)
    assert float(lines['a'][2]) == 0.0
    assert float(lines['a'][3]) == pytest.approx(2.92)
    assert float(lines['a'][4]) == pytest.approx(5.8)
    # b[0]: a gate behind an escaped instance name, and a diode
    assert float(lines['b[0]'][1]) == pytest.approx(0.5)
    assert float(lines['b[0]'][2]) == pytest.approx(2.0)
    # an input that reaches no cell, and an output with its driver's diffusion
    assert lines['unused'] == ['input', '0', '0', '0', '0']
    assert lines['y'][0] == 'output'
    assert float(lines['y'][2]) == pytest.approx(0.7)


def test_pin_without_net_fails(tmp_path):
    text = (CASES / 'tile.def').read_text().replace('    - unused ( PIN unused ) + USE SIGNAL ;\n', '')
    result, _ = run(tmp_path, text)
    assert result.returncode != 0
    assert 'no net for pin unused' in result.stderr


def test_input_without_gate_fails(tmp_path):
    text = (CASES / 'tile.def').read_text().replace('( u\\[2\\] A ) ( d1 A )', '( d1 A )')
    result, _ = run(tmp_path, text)
    assert result.returncode != 0
    assert 'b[0] reaches no gate' in result.stderr


def test_unknown_layer_fails(tmp_path):
    text = (CASES / 'tile.def').read_text().replace('NEW Metal3 ( 1000 5000 )', 'NEW Metal9 ( 1000 5000 )')
    result, _ = run(tmp_path, text)
    assert result.returncode != 0
    assert 'no width for layer Metal9' in result.stderr
