import argparse
import pathlib
import sys

from .cases import CASES, build, write_hex


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Write a case's stimulus and expected streams as hex files.")
    parser.add_argument("case", nargs="?", choices=sorted(CASES))
    parser.add_argument("folder", nargs="?", type=pathlib.Path)
    parser.add_argument("--list", action="store_true", help="print the case names")
    arguments = parser.parse_args(argv)

    if arguments.list:
        print("\n".join(sorted(CASES)))
        return 0
    if arguments.case is None or arguments.folder is None:
        parser.error("a case and a folder are needed")

    model = build(arguments.case)
    for name in write_hex(model, arguments.folder):
        print(arguments.folder / name)
    return 0


sys.exit(main())
