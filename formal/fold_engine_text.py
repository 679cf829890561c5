#!/usr/bin/env python3
"""Compare corr_pair's assertions with the list that fold_engine.sv restates.

Usage: fold_engine_text.py RTL PROPS

Every concurrent assertion in RTL must read
'NAME : assert property ( @(posedge clk) disable iff (!rst_n) BODY );', and
the names and bodies must equal those in PROPS. Exits 1 on any difference,
on an assertion of another form, and on a file that cannot be read.
"""

import re
import sys

CLOCKING = "@(posedge clk) disable iff (!rst_n)"


def fold(text):
    return " ".join(text.split())


def read_props(path):
    props = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, colon, body = line.partition(":")
            if not colon or not re.fullmatch(r"\w+", name.strip()):
                raise ValueError(f"{path}:{number}: not 'name: body'")
            props[name.strip()] = fold(body)
    return props


def read_assertions(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    found = {}
    for match in re.finditer(r"(\w+)\s*:\s*assert\s+property\s*\((.*?)\)\s*;", text, re.S):
        name, inner = match.group(1), fold(match.group(2))
        if not inner.startswith(CLOCKING + " "):
            raise ValueError(f"{path}: {name} is not clocked by '{CLOCKING}'")
        found[name] = inner[len(CLOCKING) + 1:]
    if len(re.findall(r"\bassert\b", text)) != len(found):
        raise ValueError(f"{path}: an assertion is not of the form 'name : assert property (...);'")
    return found


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    try:
        rtl = read_assertions(argv[1])
        props = read_props(argv[2])
    except (OSError, ValueError) as error:
        print(f"fold_engine_text: FAIL: {error}")
        return 1
    failed = False
    for name in sorted(set(rtl) | set(props)):
        if name not in rtl:
            print(f"fold_engine_text: FAIL: {name} is listed but not in {argv[1]}")
            failed = True
        elif name not in props:
            print(f"fold_engine_text: FAIL: {name} in {argv[1]} is not listed")
            failed = True
        elif rtl[name] != props[name]:
            print(f"fold_engine_text: FAIL: {name} reads '{rtl[name]}', listed '{props[name]}'")
            failed = True
    if failed:
        return 1
    print(f"fold_engine_text: PASS: {len(rtl)} assertions equal the list")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
