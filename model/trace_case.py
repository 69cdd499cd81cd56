#!/usr/bin/env python3
import argparse
import signal
import sys
from pathlib import Path

import casefiles
from binner import Binner


def bin_list(column):
    return ",".join(str(b) for b in range(128) if column >> b & 1) or "-"


def vertex_text(vertex):
    if vertex.unsnappable:
        return "w<=0" if vertex.w_not_positive else "unsnappable"
    return f"({vertex.x / 16:g},{vertex.y / 16:g})"


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description="Print the model's view of each triangle of a case.")
    parser.add_argument("case", type=Path, help="case folder, for example tests/cases/dr1")
    parser.add_argument("--frame", type=int, help="only this frame")
    parser.add_argument("--triangle", type=int, help="only this triangle number")
    parser.add_argument("--vertices", action="store_true",
                        help="also print vertex numbers and snapped positions in pixels")
    parser.add_argument("--window", default="4x2", help="window size for the count")
    arguments = parser.parse_args()

    window_w, window_h = (int(n) for n in arguments.window.split("x"))
    try:
        commands, memory, positions = casefiles.read_case(arguments.case)
    except (OSError, casefiles.CaseFormatError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    model = Binner(memory, positions, window_w, window_h)
    model.run(commands)

    for record in model.records:
        if arguments.frame is not None and record.frame != arguments.frame:
            continue
        if arguments.triangle is not None and record.number != arguments.triangle:
            continue
        result = record.result
        kind = result.kind + (f" ({result.reason})" if result.reason else "")
        line = (f"frame {record.frame} triangle {record.number} draw {record.draw} "
                f"{kind} windows {result.windows} bins {bin_list(result.column)}")
        if arguments.vertices:
            line += " vertices " + " ".join(
                f"{n:08x}{vertex_text(v)}" for n, v in zip(record.vertex_numbers,
                                                          record.vertices))
        print(line)

    for frame in model.frames:
        print(f"frame {frame.number}: triangles {frame.triangles} draws {frame.draws} "
              f"batches {frame.streams.batch} overflow {int(frame.streams.overflow)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
