#!/usr/bin/env python3
"""Net routes from a DEF, as steps for an odb wire encoder, or their patches."""

import argparse
import sys

WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1}


class DefError(Exception):
    pass


def net_entries(path):
    inside = False
    entry = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            entry.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(entry).split()
                entry = []
    raise DefError(f"{path}: no complete NETS section")


def routing_steps(name, tokens, start, patches):
    steps = []
    position = start
    x = y = None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise DefError(f"net {name}: routing ends early")
        token = tokens[position]
        position += 1
        return token

    wire_type = take()
    layer = take()
    steps.append(("path", layer, wire_type))
    after_via = False
    while True:
        token = take()
        if token == "NEW":
            layer = take()
            steps.append(("path", layer, wire_type))
            after_via = False
        elif token == "(":
            values = []
            token = take()
            while token != ")":
                values.append(token)
                token = take()
            if len(values) not in (2, 3):
                raise DefError(f"net {name}: point {values}")
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if x is None or y is None:
                raise DefError(f"net {name}: '*' without a point before it")
            if len(values) == 3:
                steps.append(("ext", x, y, int(values[2])))
            else:
                steps.append(("point", x, y))
        elif token == "RECT":
            if take() != "(":
                raise DefError(f"net {name}: RECT without '('")
            deltas = [int(take()) for _ in range(4)]
            if take() != ")":
                raise DefError(f"net {name}: RECT without ')'")
            if after_via or x is None:
                raise DefError(f"net {name}: RECT after a via or without a point")
            steps.append(("rect", *deltas))
            patches.append((layer, x + deltas[0], y + deltas[1], x + deltas[2], y + deltas[3]))
        elif token == "TAPER":
            continue
        elif token in (";", "+"):
            return steps, position - 1
        elif token in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE", "SHAPE"):
            raise DefError(f"net {name}: {token} is not handled")
        else:
            steps.append(("via", token))
            after_via = True


def parse_entry(tokens):
    if tokens[0] != "-":
        raise DefError(f"entry starts with {tokens[0]}")
    name = tokens[1]
    position = 2
    steps = []
    patches = []
    rule = None
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            position = tokens.index(")", position) + 1
        elif token == "+":
            keyword = tokens[position + 1]
            if keyword in WIRE_TYPES:
                more, position = routing_steps(name, tokens, position + 1, patches)
                steps.extend(more)
            elif keyword in NET_KEYWORDS:
                if keyword == "NONDEFAULTRULE":
                    rule = tokens[position + 2]
                position += 2 + NET_KEYWORDS[keyword]
            else:
                raise DefError(f"net {name}: + {keyword} is not handled")
        elif token == ";":
            break
        else:
            raise DefError(f"net {name}: unexpected {token}")
    return name, steps, patches, rule


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("routes", "patches"),
                        help="routes of the listed nets, or patches of every other net")
    parser.add_argument("def_file")
    parser.add_argument("net_list", help="net names, one a line")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.net_list) as stream:
        listed = {line.rstrip("\n") for line in stream if line.strip()}
    print(f"def_net_routes: {arguments.mode} of {arguments.def_file}, {len(listed)} nets listed")

    found = {}
    try:
        for tokens in net_entries(arguments.def_file):
            if len(tokens) < 2 or (tokens[1] in listed) != (arguments.mode == "routes"):
                continue
            name, steps, patches, rule = parse_entry(tokens)
            if arguments.mode == "routes":
                if rule and steps:
                    raise DefError(f"net {name}: routes with rule {rule} are not handled")
                found[name] = steps
            elif patches:
                found[name] = [("rect", *patch) for patch in patches]
    except DefError as error:
        print(f"def_net_routes: FAIL, {error}")
        return 1

    if arguments.mode == "routes":
        missing = sorted(listed - found.keys())
        if missing:
            print(f"def_net_routes: FAIL, {len(missing)} nets not in the DEF, first {missing[0]}")
            return 1

    # Write one step a line, so that no name passes through a Tcl parser
    with open(arguments.output, "w") as stream:
        for name in sorted(found):
            stream.write(f"net {name}\n")
            for step in found[name]:
                stream.write(" ".join(str(value) for value in step) + "\n")
    empty = sum(1 for steps in found.values() if not steps)
    print(f"def_net_routes: wrote {len(found)} nets, {empty} without routing, to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
