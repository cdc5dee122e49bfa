# ============================================================================
# test_netlist_bench.py: the netlist bench check rejects every bad outcome
# ============================================================================
# tools/netlist_bench.sh runs against a stand-in simulator on the path, which
# writes the log of a chosen outcome: figures within or outside the limits,
# a missing figure, a bench failure, a run cut short, a crash and a hang.

import os
import stat
import subprocess
import tempfile
import unittest

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "tools", "netlist_bench.sh")

# Stand-in for poppy: the outcome comes from STAND_IN_OUTCOME
STAND_IN = """#!/bin/bash
[ "$1" = --version ] && { echo "stand-in"; exit 0; }
latency=8
loop=1
case "$STAND_IN_OUTCOME" in
    latency) latency=13 ;;
    loop)    loop=2 ;;
    crash)   echo "ERROR: elaboration failed"; exit 3 ;;
    hang)    exec sleep 30 ;;
    fail)    echo "BENCH FAIL edge 9 (1): ctl word 0 differs from the model:"
             echo "BENCH FAIL: 1 failure(s) in test workload"; exit 0 ;;
esac
echo "[1] test workload"
[ "$STAND_IN_OUTCOME" = no_latency ] || echo "FIGURE ctrl_latency_cycles $latency"
echo "FIGURE grant_loop_cycles $loop"
echo "FIGURE cycles 9017"
[ "$STAND_IN_OUTCOME" = cut ] && exit 0
echo "BENCH PASS"
"""


class Outcomes(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        stand_in = os.path.join(cls.folder.name, "bin", "poppy")
        os.makedirs(os.path.dirname(stand_in))
        with open(stand_in, "w") as handle:
            handle.write(STAND_IN)
        os.chmod(stand_in, os.stat(stand_in).st_mode | stat.S_IXUSR)
        cls.netlist = os.path.join(cls.folder.name, "lmx.v")
        with open(cls.netlist, "w") as handle:
            handle.write("module lmx; endmodule\n")
        cls.path = os.path.dirname(stand_in) + os.pathsep + os.environ["PATH"]

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def run_check(self, outcome, netlist=None):
        run_dir = os.path.join(self.folder.name, outcome)
        environment = dict(os.environ, PATH=self.path, STAND_IN_OUTCOME=outcome)
        result = subprocess.run([SCRIPT, "netlist-bench", "lmx", netlist or self.netlist, run_dir, "TOP=lmx_tb",
                                 "BENCH=tb/lmx_tb.sv", "PERIOD_NS=7.142", "THREADS=1", "WALL=2", "LATENCY_MAX=12",
                                 "GRANT_LOOP=1"],
                                cwd=ROOT, env=environment, stdin=subprocess.DEVNULL, capture_output=True, text=True)
        with open(os.path.join(run_dir, "figures.txt")) as handle:
            figures = handle.read()
        return result, figures

    def assert_fails(self, outcome, words, netlist=None):
        result, figures = self.run_check(outcome, netlist)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("netlist-bench: FAIL: lmx: ", result.stdout)
        self.assertIn(words, result.stdout)
        self.assertNotIn("netlist-bench: PASS", result.stdout)
        self.assertIn("verdict              FAIL", figures)

    def test_pass(self):
        result, figures = self.run_check("pass")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("netlist-bench: lmx: ctrl_latency_cycles 8, grant_loop_cycles 1", result.stdout)
        self.assertTrue(result.stdout.endswith("netlist-bench: PASS\n"), result.stdout)
        self.assertIn("ctrl_latency_cycles  8", figures)
        self.assertIn("verdict              PASS", figures)

    def test_latency_above_limit(self):
        self.assert_fails("latency", "ctrl_latency_cycles 13 above 12")

    def test_grant_loop_above_limit(self):
        self.assert_fails("loop", "grant_loop_cycles 2, not 1")

    def test_missing_figure(self):
        self.assert_fails("no_latency", "no figure ctrl_latency_cycles")

    def test_bench_failure(self):
        self.assert_fails("fail", "the run ended BENCH FAIL edge 9 (1): ctl word 0 differs from the model")

    def test_run_cut_short(self):
        self.assert_fails("cut", "the run did not end BENCH PASS")

    def test_crash(self):
        self.assert_fails("crash", "simulation exit 3")

    def test_time_out(self):
        self.assert_fails("hang", "time-out after 2 s")

    def test_missing_netlist(self):
        self.assert_fails("no_netlist", "no netlist", os.path.join(self.folder.name, "no_such_netlist.v"))


if __name__ == "__main__":
    unittest.main()
