# ==============================================================================
# test_check_stream_log.py : the GDS stream-log check on small made-up inputs
# ==============================================================================
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts",
                      "check_stream_log.py")

DEF = """VERSION 5.8 ;
DESIGN acq_top ;
COMPONENTS 2 ;
    - u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + PLACED ( 0 0 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 10 10 ) N ;
END COMPONENTS
END DESIGN
"""
CLEAN = "[INFO] Reading DEF\n"
UNUSED = "[ERROR] LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_CORNER' has no matching GDS/OAS cell.\n"


def run(tmp_path, log_text, def_text=DEF):
    log = tmp_path / "stream.log"
    log.write_text(log_text)
    design = tmp_path / "design.def"
    design.write_text(def_text)
    return subprocess.run([sys.executable, SCRIPT, str(log), str(design)],
                          capture_output=True, text=True).returncode


def test_clean_log_passes(tmp_path):
    assert run(tmp_path, CLEAN) == 0


def test_unused_library_cell_passes(tmp_path):
    assert run(tmp_path, CLEAN + UNUSED) == 0


def test_placed_cell_without_layout_fails(tmp_path):
    line = "[ERROR] LEF Cell 'sg13g2_buf_1' has no matching GDS/OAS cell.\n"
    assert run(tmp_path, CLEAN + line) == 1


def test_other_error_fails(tmp_path):
    assert run(tmp_path, CLEAN + UNUSED + "[ERROR] something else\n") == 1


def test_via_warning_fails(tmp_path):
    assert run(tmp_path, CLEAN + "[WARNING] no via Via1_X found\n") == 1


def test_empty_log_fails(tmp_path):
    assert run(tmp_path, "") == 1


def test_def_without_components_fails(tmp_path):
    assert run(tmp_path, CLEAN, "VERSION 5.8 ;\nEND DESIGN\n") == 1
