#!/usr/bin/env python3
import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--clock-to-output-ns", type=float, default=0.02)
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.platform) / "verilog" / "stdcell"
    target = pathlib.Path(arguments.output)
    target.mkdir(parents=True, exist_ok=True)
    written = []
    for path in sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text()

        # zero-delay registers race with registers behind clock gates and buffers, which see the
        # same edge a few events later, so every register and latch output gets a small delay.
        if "_SEQ_" in path.name:
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                          rf"buf #({arguments.clock_to_output_ns}) (\1, \2);", text)

        # the kit's views are RVT only; the other flavors have the same functions
        for flavor, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
            name = path.name.replace("_RVT_", f"_{flavor}_")
            (target / name).write_text(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{suffix} ")
                                       .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{suffix}("))
            written.append(str(target / name))
    (target / "files.f").write_text("\n".join(written) + "\n")


if __name__ == "__main__":
    main()
