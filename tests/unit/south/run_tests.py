#!/usr/bin/env python3
"""Run the unit tests of the south band and print a closing count."""

import sys

import test_band
import test_history
import test_log_power

TESTS = [("log_power", test_log_power.main), ("history_banks", test_history.main), ("south band", test_band.main)]


def main():
    passed = 0
    failed = 0
    for name, test in TESTS:
        try:
            result = test()
        except Exception as error:
            print(f"{name}: {error}")
            result = False
        if result:
            passed += 1
        else:
            failed += 1
            print(f"{name}: FAILED")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    sys.exit(0 if main() else 1)
