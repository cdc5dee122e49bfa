# ============================================================================
# test_check_targets.py: the target check rejects a bad layout
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "flow", "check_targets.py")
CASES  = os.path.join(ROOT, "tests", "cases")


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], cwd=ROOT,
                            stdin=subprocess.DEVNULL, capture_output=True, text=True)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split(None, 2)
        if len(words) == 3 and words[0] in ("PASS", "FAIL"):
            verdicts[words[1]] = (words[0], words[2])
    return result, verdicts


class BadLayout(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.result, cls.verdicts = run(os.path.join(CASES, "check_targets_bad.def"),
                                       os.path.join(CASES, "check_targets_bad.tcl"))

    def test_exit_status(self):
        self.assertEqual(self.result.returncode, 1, self.result.stdout + self.result.stderr)

    def test_verdicts(self):
        expected = {
            "placement":   "PASS",
            "utilization": "FAIL",
            "aspect":      "PASS",
            "core":        "FAIL",
            "keepouts":    "FAIL",
            "pins":        "FAIL",
            "macros":      "FAIL",
            "chains":      "FAIL",
            "layers":      "FAIL",
        }
        self.assertEqual({name: verdict for name, (verdict, _) in self.verdicts.items()}, expected)

    def test_reasons(self):
        reasons = {
            "utilization": "13.80%",
            "core":        "core 1380.00 by 979.02 um",
            "keepouts":    "u_buffer",
            "pins":        "south edge, such as vid0_tvalid",
            "macros":      "u_bank1 in R0 has no MX twin",
            "chains":      "chain 0 holds 1 flip-flop not clocked by clk",
            "layers":      "routes signals on Metal1 to Metal5",
        }
        for name, words in reasons.items():
            self.assertIn(words, self.verdicts[name][1], name)
        self.assertIn("upper third of the east edge, such as crd_inc[0]", self.verdicts["pins"][1])
        self.assertIn("such as link_valid", self.verdicts["layers"][1])


class SpareInChain(unittest.TestCase):
    """A flip-flop named as a spare (flow/spares.py) may not sit in a chain."""

    def test_spare_in_chain(self):
        with open(os.path.join(CASES, "check_targets_bad.def")) as handle:
            text = handle.read().replace("u_first", "spare_g01_dfrbpq_0")
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "spare_in_chain.def")
            with open(path, "w") as handle:
                handle.write(text)
            result, verdicts = run(path, os.path.join(CASES, "check_targets_bad.tcl"))
        self.assertEqual(result.returncode, 1)
        self.assertEqual(verdicts["chains"][0], "FAIL")
        self.assertIn("chain 0 holds the spare flip-flop spare_g01_dfrbpq_0", verdicts["chains"][1])


class MissingInput(unittest.TestCase):

    def test_unreadable_layout(self):
        result, _ = run(os.path.join(CASES, "no_such_layout.def"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL input", result.stdout)

    def test_no_arguments(self):
        result, _ = run()
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
