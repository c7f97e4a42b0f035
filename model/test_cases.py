"""Check that the committed cases match the generator and the current stage count."""

import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import gen_cases

ROOT = Path(__file__).resolve().parent.parent
FILES = ["meta.hex", "config.hex", "vin0.hex", "vin1.hex", "sin0.hex", "sin1.hex", "sin2.hex", "sin3.hex",
         "vout.hex", "sout0.hex", "sout1.hex"]


class CommittedCases(unittest.TestCase):

    def test_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--output", scratch],
                           check=True, capture_output=True)
            for builder in gen_cases.BUILDERS:
                for name in FILES:
                    fresh = Path(scratch) / builder.__name__ / name
                    committed = ROOT / "tests" / "cases" / builder.__name__ / name
                    self.assertTrue(committed.exists(), f"{committed} is missing")
                    self.assertEqual(committed.read_text(), fresh.read_text(),
                                     f"{committed} differs from the generator, run make cases")

    def test_other_stage_counts(self):
        for stages in (3, 5):
            with tempfile.TemporaryDirectory() as scratch:
                subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--stages", str(stages),
                                "--output", scratch], check=True, capture_output=True)


if __name__ == "__main__":
    unittest.main()
