"""usage: python3 tests/cases/fault_sample_spare_leak.py LEVEL ATPG_FOLDER RUN_FOLDER [options]

Runs the fault sample with the first detected fault of the level's own
cells injected beside the first spare fault, as if a spare reached the
design, so that the spare run must fail."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import fault_sample  # noqa: E402

detected = fault_sample.read_faults(os.path.join(sys.argv[2], "detected.txt"))
design_fault = next(fault for fault in detected if fault.status == "DT" and "/" not in fault.path)


def leaking(text, module, fault, path, serial):
    text = fault_sample.inject(text, module, fault, path, serial)
    if fault.status == "SP" and serial == 0:
        text = fault_sample.inject(text, module, design_fault, design_fault.path, serial + 1000)
    return text


sys.exit(fault_sample.main(sys.argv[1:], injector=leaking))
