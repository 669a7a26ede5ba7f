"""The derates added to the tile model's check tables (flow/tile/view_derates.py).

write_timing_model writes the setup and hold checks at nominal delay. The script adds, for each input
and edge, what the SDC's derates take from the check, as measured in the model's own session, and stops
on a check that has no figure or a figure that has no check.
"""
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "flow" / "tile" / "view_derates.py"

MODEL = """library (viu_tile_FF) {
  cell (viu_tile) {
    bus("mask_bits") {
      bus_type : mask_bits;
      direction : input;
    pin("mask_bits[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-47.42570");
        }
        fall_constraint(scalar) {
          values("-37.63134");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("178.57008");
        }
        fall_constraint(scalar) {
          values("178.35262");
        }
      }
    }
    }
    pin("bcast_out[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
          index_1("1.44000,  2.88000");
          values("100.79915,103.10635");
        }
      }
    }
  }
}
"""

TABLE = """# port setup_rise setup_fall hold_rise hold_fall
mask_bits[0] 7.884 7.873 9.645 9.592
scan_en - - - -
"""


def run(tmp_path, model, table):
    lib = tmp_path / "viu_tile_FF.lib"
    lib.write_text(model)
    derates = tmp_path / "viu_tile_FF.derates"
    derates.write_text(table)
    done = subprocess.run([sys.executable, str(SCRIPT), str(lib), str(derates)], capture_output=True, text=True)
    return done, lib.read_text()


def test_checks_take_the_measured_figures(tmp_path):
    done, text = run(tmp_path, MODEL, TABLE)
    assert done.returncode == 0, done.stderr
    assert 'values("-37.78070");' in text
    assert 'values("-28.03934");' in text
    assert 'values("186.45408");' in text
    assert 'values("186.22562");' in text
    # A delay arc keeps its values: the cluster's own derates reach it.
    assert 'values("100.79915,103.10635");' in text
    assert "4 check tables of 1 inputs" in done.stdout


def test_a_check_without_a_figure_stops_the_script(tmp_path):
    done, text = run(tmp_path, MODEL, "other[0] 1 1 1 1\n")
    assert done.returncode != 0
    assert "mask_bits[0] has a hold_rising check and no measured figure" in done.stderr
    assert text == MODEL


def test_a_figure_without_a_check_stops_the_script(tmp_path):
    done, text = run(tmp_path, MODEL, TABLE + "opa[0] 1.0 1.0 1.0 1.0\n")
    assert done.returncode != 0
    assert "opa[0] has a measured setup_rising figure" in done.stderr
    assert text == MODEL


def test_an_unread_table_line_stops_the_script(tmp_path):
    done, _ = run(tmp_path, MODEL, "mask_bits[0] 1.0 1.0\n")
    assert done.returncode != 0
    assert "expected a port and four figures" in done.stderr
