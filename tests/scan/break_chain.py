#!/usr/bin/env python3
# Copy of a netlist with one scan link moved

import json
import os
import re
import sys


def instance_span(text, name):
    """Start and end of an instance statement, found by its name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"(?<=\s)" + re.escape(name) + r"\s*\("
    else:
        pattern = r"(?<=\s)\\" + re.escape(name) + r"\s+\("
    match = re.search(pattern, text)
    if not match:
        return None
    return match.start(), text.index(";", match.start())


def si_connection(text, span):
    match = re.search(r"\.SI\s*\(\s*(.*?)\s*\)\s*[,)]", text[span[0]:span[1] + 1], re.S)
    if not match:
        sys.exit(f"break_chain: no SI connection in {text[span[0]:span[0] + 80]!r}")
    return span[0] + match.start(1), span[0] + match.end(1), match.group(1)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: break_chain.py CHAINS_JSON OUT_DIR NETLIST...")
    chains = json.load(open(sys.argv[1]))["chains"]
    out = sys.argv[2]
    netlists = sys.argv[3:]
    texts = {path: open(path).read() for path in netlists}

    # Take the middle flop of the longest chain
    chain = max(chains, key=lambda entry: entry["length"])
    if chain["length"] < 3:
        sys.exit("break_chain: no chain of three flops or more")
    middle = chain["length"] // 2
    target = chain["flops"][middle][-1]
    before = chain["flops"][middle - 1][-1]

    # Feed its SI from the net that feeds the flop before it
    for path, text in texts.items():
        target_span = instance_span(text, target)
        before_span = instance_span(text, before)
        if target_span and before_span:
            start, end, _ = si_connection(text, target_span)
            _, _, source = si_connection(text, before_span)
            if source.startswith("\\"):
                source += " "
            texts[path] = text[:start] + source + text[end:]
            print(f"break_chain: chain {chain['index']}, SI of {target} (flop {middle + 1} of "
                  f"{chain['length']}) now on {source}, the SI net of {before}")
            break
    else:
        sys.exit(f"break_chain: {target} and {before} are not in one netlist")

    os.makedirs(out, exist_ok=True)
    for path, text in texts.items():
        with open(os.path.join(out, os.path.basename(path)), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
