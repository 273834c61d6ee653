# Floorplan check on a bad layout

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def run_check(layout):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(layout),
        "--config", str(ROOT / "flow" / "smu_partition" / "config.mk"),
        "--limits", str(ROOT / "signoff" / "smu_partition.limits.toml"),
        "--lef", str(PLATFORM / "lef" / "sg13g2_stdcell.lef"),
        "--lef", str(SRAM / "lef" / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        "--lef", str(SRAM / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]
    print("running", " ".join(command[1:3]), layout.name)
    return subprocess.run(command, capture_output=True, text=True)


def test_bad_partition_fails():
    result = run_check(ROOT / "tests" / "cases" / "bad_floorplan" / "smu_partition.def")
    print(result.stdout)
    results = {}
    for line in result.stdout.splitlines():
        if line.startswith("check_floorplan: PASS ") or line.startswith("check_floorplan: FAIL "):
            verdict, name = line.split(":")[1].split(maxsplit=1)
            results[name] = verdict
    failed = [name.split()[0] for name, verdict in results.items() if verdict == "FAIL"]
    print("failed checks:", failed)
    assert result.returncode == 1
    for name in ["orientation", "halo", "utilization", "pin", "signal", "supply", "scan"]:
        assert name in failed, f"the bad layout should fail the {name} check"

    # The grid has its rails, TopMetal1 straps and Metal5 over the SRAMs, but no Metal5 over the logic.
    assert results.get("grid Metal5 over the logic") == "FAIL", "the bad grid should fail the Metal5 logic check"
    for name in ["grid special nets", "grid layers", "grid rails Metal1", "grid straps Metal5",
                 "grid Metal5 across macro supply pins", "grid straps TopMetal1"]:
        assert results.get(name) == "PASS", f"the bad grid should pass the {name} check"
