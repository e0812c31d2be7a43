"""Shared setup for the model self-tests."""

import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL = os.path.join(REPOSITORY, "model")
CASES = os.path.join(REPOSITORY, "tests", "cases")
sys.path.insert(0, MODEL)


def mismatches(actual, expected, tolerance=0):
    """Positions where two sequences of numbers or tuples differ by more than tolerance."""
    if len(actual) != len(expected):
        return ["length %d against %d" % (len(actual), len(expected))]
    found = []
    for position, (left, right) in enumerate(zip(actual, expected)):
        left = left if isinstance(left, (tuple, list)) else (left,)
        right = right if isinstance(right, (tuple, list)) else (right,)
        if any(abs(a - b) > tolerance for a, b in zip(left, right)):
            found.append("%d: %s against %s" % (position, left, right))
    return found
