import argparse
import json
import pathlib


def under(copy, path):
    return str(pathlib.PurePosixPath(copy) / path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as its plusargs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    design["files"] = [under(args.copy, path) for path in design["files"]]
    design["inc"] = [under(args.copy, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [under(args.copy, path) for path in bench["files"]]
    bench["inc"] = [under(args.copy, path) for path in bench["inc"]]
    bench["plusargs"] = bench["plusargs"] + [run for run in args.run if run not in bench["plusargs"]]
    design["model"] = under(args.copy, design["model"])
    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
