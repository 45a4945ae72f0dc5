#!/usr/bin/env python3
"""Write the stricter antenna deck, derived from the kit's own at run time."""

import argparse
import re
import sys
from pathlib import Path

# Each edit is a pattern that must match exactly once in the kit's deck.
# The kit's deck calls a net protected as soon as any diode joins it at any
# level, so a gate whose diode is reached only through a higher metal passes.
# The stricter deck drops that flag and instead sets each layer's ratio to
# zero where a diode already joins the net at that layer.
EDITS = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diode in each layer's net", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("ratio cleared by a joined diode", r"area\(#\{var\}\)",
     lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]


def derive(text, rule_folder):
    for name, pattern, replacement in EDITS:
        count = len(re.findall(pattern, text))
        if count != 1:
            raise ValueError(f"edit '{name}': {count} matches of /{pattern}/, expected 1")
        text = re.sub(pattern, replacement, text)

    # The deck finds its rule tables beside itself. The copy lives in the
    # build folder, so it is pointed back at the kit's folder.
    pattern = r"^( *)script_dir = .*$"
    count = len(re.findall(pattern, text, flags=re.MULTILINE))
    if count != 1:
        raise ValueError(f"edit 'rule folder': {count} matches of /{pattern}/, expected 1")
    text = re.sub(pattern, lambda match: f"{match.group(1)}script_dir = '{rule_folder}'",
                  text, flags=re.MULTILINE)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--deck", required=True, type=Path, help="the kit's antenna.drc")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        text = derive(args.deck.read_text(), args.deck.resolve().parent)
    except (OSError, ValueError) as error:
        print(f"antenna deck: {error}", file=sys.stderr)
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"antenna deck: {len(EDITS) + 1} edits applied, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
