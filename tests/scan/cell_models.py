import argparse
import os
import pathlib
import re
import sys

KIT = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--kit", type=pathlib.Path, default=KIT)
    parser.add_argument("--flavours", nargs="+", default=os.environ.get("FLOW_VT_FLAVOURS", "L SL").split())
    parser.add_argument("--clock-to-output", default="0.01", help="flop output delay in ns")
    arguments = parser.parse_args()

    # RVT MODELS
    # The kit ships models for RVT names only. dff.v is left out: it redefines the DFFHQN cells.
    sources = sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v")) + [arguments.kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"cell models: kit files missing under {arguments.kit}: {missing}")
    text = "\n".join(path.read_text() for path in sources)

    # Every flop output changes 10 ps after its clock edge. The clock trees are zero-delay
    # primitives, and the language leaves open whether a flop behind more of them sees its
    # neighbour's old or new output.
    delayed, count = re.subn(r"^(\s*)(altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s*\(",
                             rf"\1\2 #{arguments.clock_to_output} (", text, flags=re.MULTILINE)
    if count == 0:
        sys.exit("cell models: no flop primitive found to delay")

    # FLAVOURS
    # The primitives sit behind include guards, so the repeated copies define them once.
    copies = []
    for flavour in arguments.flavours:
        copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", delayed))
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(copies))
    modules = len(re.findall(r"^module ", copies[0], flags=re.MULTILINE))
    print(f"cell models: {modules} cells in {len(copies)} flavours, {count} flop primitives delayed, "
          f"written to {arguments.output}")


if __name__ == "__main__":
    main()
