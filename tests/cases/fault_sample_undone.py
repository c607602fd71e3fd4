"""usage: python3 tests/cases/fault_sample_undone.py LEVEL ATPG_FOLDER RUN_FOLDER [options]

Runs the fault sample with each injection made and then undone, so that
every copy equals the good netlist but for its first comment line."""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import fault_sample  # noqa: E402


def undone(text, module, fault, path, serial):
    if fault_sample.inject(text, module, fault, path, serial) == text:
        raise fault_sample.InjectionError(f"the injection of {fault.label} changed nothing")
    return text


sys.exit(fault_sample.main(sys.argv[1:], injector=undone))
