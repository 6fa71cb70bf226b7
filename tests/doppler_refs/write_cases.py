"""Writes vector cases from the reference model at a DOPPLER_REFS other than the block's default."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doppler-refs", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder to write the cases into")
    parser.add_argument("names", nargs="*", help="cases of the model's generator (default all)")
    arguments = parser.parse_args()
    names = arguments.names or list(gen_cases.CASE_BUILDERS)

    # The generator takes DOPPLER_REFS from the RTL's default, so it is replaced here
    gen_cases.block_doppler_refs = lambda: arguments.doppler_refs
    for name in names:
        cycles, beats, count, status, size = gen_cases.write_case(name, arguments.out)
        print(f"{name} at DOPPLER_REFS {arguments.doppler_refs}: {cycles} cycles, {count} words, "
              f"STATUS {status:x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
