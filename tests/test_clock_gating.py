import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run(work, *arguments):
    return subprocess.run([sys.executable, "scripts/clock_gating.py", "--work", str(work), *arguments],
                          cwd=ROOT, capture_output=True, text=True, timeout=600)


def test_every_macro_clock_follows_its_enable(tmp_path):
    result = run(tmp_path, "--level", "both")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert "tracker: CLOCK-GATING PASS" in lines
    assert "top: CLOCK-GATING PASS" in lines
    assert lines[-1] == "clock_gating: PASS"


# the row clear's gate held open in one collar must fail the bench
def test_open_gate_fails(tmp_path):
    result = run(tmp_path, "--level", "tracker", "--mutate", "rtl/act_tracker.sv", "235", "!bank_init_done[0]", "!1'b0")
    assert result.returncode != 0
    assert "tracker: CLOCK-GATING FAIL" in result.stdout.splitlines()
    assert "clock_gating: FAIL" in result.stdout
