"""The committed cases agree with the model and with their generator."""

import filecmp
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

import support
from mte_model import check_case

CASE_NAMES = ("workload", "overflow", "reset_base", "wake_hold", "stall_wake", "search_loaded", "rsrp_neighbour",
              "search_noise", "rsrp_delay", "rsrp_shared")


class CaseTest(unittest.TestCase):
    def test_model_reproduces_every_case(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                self.assertEqual(check_case(os.path.join(support.CASES, name)), [])

    def test_generator_rewrites_the_same_files(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, os.path.join(support.MODEL, "gen_cases.py"), "--output", folder],
                           check=True, stdout=subprocess.DEVNULL)
            for name in CASE_NAMES:
                committed = sorted(os.listdir(os.path.join(support.CASES, name)))
                self.assertEqual((name, sorted(os.listdir(os.path.join(folder, name)))), (name, committed))
                _, mismatch, errors = filecmp.cmpfiles(os.path.join(support.CASES, name),
                                                       os.path.join(folder, name), committed, shallow=False)
                self.assertEqual((name, mismatch, errors), (name, [], []))

    def test_check_catches_a_changed_word(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "reset_base")
            shutil.copytree(os.path.join(support.CASES, "reset_base"), copy)
            path = os.path.join(copy, "reports.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[5] = "%08x\n" % (int(lines[5], 16) ^ 1)
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertTrue(check_case(copy))

    def test_check_catches_a_changed_overrun_count(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = os.path.join(folder, "stall_wake")
            shutil.copytree(os.path.join(support.CASES, "stall_wake"), copy)
            path = os.path.join(copy, "counts.hex")
            with open(path) as handle:
                lines = handle.readlines()
            lines[6] = "%08x\n" % (int(lines[6], 16) + 1)
            with open(path, "w") as handle:
                handle.writelines(lines)
            self.assertTrue(check_case(copy))


if __name__ == "__main__":
    unittest.main()
