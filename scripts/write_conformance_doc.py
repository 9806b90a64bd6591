#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

FIGURE_LINES = {
    "reserved_shapes": r"reserved_track_shapes: (\d+) \((.*)\)",
    "reserved_tracks": r"reserved_tracks_obstructed: (\d+) of (\d+)",
    "padding": r"padding: (\d+) of (\d+) qualifying instances have a free site on each side",
    "trunk": r"clock_trunk_on_m6_m7: (\d+\.\d+)% of (\d+\.\d) um on (\d+) nets above the final stage"
             r" \((\d+\.\d) um of pin access apart\)",
    "trunk_off": r"clock_trunk_off_m6_m7: (\d+\.\d) um",
    "leaf": r"clock_leaf_above_m5: (\d+\.\d) um on (\d+) leaf nets",
    "verdict": r"CONFORMANCE (PASS|FAIL: (\d+) misses)",
}

MISS_MESSAGES = {
    "reserved_shapes": r"(\d+) block shapes on reserved M6/M7 tracks",
    "reserved_tracks": r"(\d+) of (\d+) reserved tracks without their obstruction",
    "padding": r"(\d+) qualifying instances without padding, e\.g\. .*",
    "trunk_off": r"(\d+\.\d) um of clock wiring above the final stage off M6/M7",
    "leaf": r"(\d+\.\d) um of leaf clock wiring outside M2 to M5",
    "stale": r"(\w+) is listed in signoff/pending but nothing fails under it",
}

TOOL_MESSAGE = r"\[(WARNING|INFO) ([A-Z]+-\d+)\] .*"


class ReportError(Exception):
    pass


# REPORT
def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    figures = {}
    misses = []
    tool_messages = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line:
            continue

        tool = re.fullmatch(TOOL_MESSAGE, line)
        if tool:
            tool_messages[tool.group(2)] = tool_messages.get(tool.group(2), 0) + 1
            continue

        if line.startswith("CONFORMANCE INCOMPLETE") or re.fullmatch(r"\w+: N/A, .*", line):
            raise ReportError(f"line {number}: the check did not measure every figure: {line}")

        flagged = re.fullmatch(r"OPEN (\w+): (.*)", line) or re.fullmatch(r"MISS ()(.*)", line)
        if flagged:
            key, message = flagged.group(1) or None, flagged.group(2)
            figure = None
            for name, pattern in MISS_MESSAGES.items():
                found = re.fullmatch(pattern, message)
                if found:
                    figure = name
                    break
            if figure is None:
                raise ReportError(f"line {number}: the check could not measure a figure: {line}")
            misses.append({"figure": figure, "key": key, "values": found.groups()})
            continue

        for name, pattern in FIGURE_LINES.items():
            found = re.fullmatch(pattern, line)
            if found:
                if name in figures:
                    raise ReportError(f"line {number}: a second {name} figure: {line}")
                figures[name] = found.groups()
                break
        else:
            raise ReportError(f"line {number}: not a line of the conformance check: {line}")

    return figures, misses, tool_messages


def miss_of(misses, figure):
    found = [miss for miss in misses if miss["figure"] == figure]
    return found[0] if found else None


# FIGURES
def collect(figures, misses):
    names = {
        "reserved_shapes": "count of block shapes on reserved tracks",
        "reserved_tracks": "count of obstructed reserved tracks",
        "padding": "padding figure",
        "trunk": "share of trunk clock wiring on M6/M7",
        "leaf": "length of leaf clock wiring outside M2 to M5",
        "verdict": "verdict",
    }
    for name, title in names.items():
        if name not in figures:
            raise ReportError(f"the report has no {title}")

    result = {}
    shapes, kinds = figures["reserved_shapes"]
    result["shapes"] = int(shapes)
    result["shape_kinds"] = kinds
    obstructed, tracks = map(int, figures["reserved_tracks"])
    result["tracks"] = tracks
    result["tracks_obstructed"] = obstructed
    padded, qualifying = map(int, figures["padding"])
    result["padded"] = padded
    result["qualifying"] = qualifying
    share, total, trunk_nets, access = figures["trunk"]
    result["trunk_share"] = float(share)
    result["trunk_total"] = float(total)
    result["trunk_nets"] = int(trunk_nets)
    result["trunk_access"] = float(access)
    leaf, leaf_nets = figures["leaf"]
    result["leaf"] = float(leaf)
    result["leaf_nets"] = int(leaf_nets)

    # Reports written before the check printed clock_trunk_off_m6_m7 give the
    # length only in its miss line, and give none when it is zero.
    off_line = figures.get("trunk_off")
    off_miss = miss_of(misses, "trunk_off")
    if off_line is None and off_miss is None:
        raise ReportError("the report has no length of trunk clock wiring off M6/M7")
    if off_line and off_miss and off_line[0] != off_miss["values"][0]:
        raise ReportError(f"the trunk length off M6/M7 reads {off_line[0]} um and {off_miss['values'][0]} um")
    result["trunk_off"] = float((off_line or off_miss["values"])[0])

    verdict, count = figures["verdict"]
    result["verdict"] = f"CONFORMANCE {verdict}"
    failed = [miss for miss in misses if miss["key"] is None]
    if len(failed) != (int(count) if count else 0):
        raise ReportError(f"the verdict '{result['verdict']}' does not match {len(failed)} misses in the report")
    return result


def agree(result, misses):
    checks = [
        ("reserved_shapes", result["shapes"] > 0, str(result["shapes"])),
        ("reserved_tracks", result["tracks_obstructed"] < result["tracks"] or result["tracks"] == 0,
         str(result["tracks"] - result["tracks_obstructed"])),
        ("padding", result["padded"] < result["qualifying"], str(result["qualifying"] - result["padded"])),
        ("trunk_off", result["trunk_off"] > 0, f"{result['trunk_off']:.1f}"),
        ("leaf", result["leaf"] > 0, f"{result['leaf']:.1f}"),
    ]
    for figure, missed, value in checks:
        miss = miss_of(misses, figure)
        if missed and miss is None:
            raise ReportError(f"the {figure} figure misses its limit but the report has no miss line for it")
        if not missed and miss is not None:
            raise ReportError(f"the report has a miss line for the {figure} figure, which meets its limit")
        if miss is not None and miss["values"][0] != value:
            raise ReportError(f"the {figure} figure reads {value} but its miss line {miss['values'][0]}")

    on_length = result["trunk_total"] - result["trunk_off"]
    if result["trunk_total"] <= 0 or abs(100.0 * on_length / result["trunk_total"] - result["trunk_share"]) > 0.01:
        raise ReportError(f"the trunk share {result['trunk_share']:.2f}% does not follow from "
                          f"{result['trunk_off']:.1f} um off of {result['trunk_total']:.1f} um")


def pending_reasons(path, misses):
    rows = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    for line in text.splitlines():
        match = re.match(r"\s*(\w+)\s+(.*\S)", line)
        if match:
            rows[match.group(1)] = match.group(2)
    reasons = {}
    for miss in misses:
        if miss["key"] is None:
            continue
        if miss["key"] not in rows:
            raise ReportError(f"the open figure {miss['key']} has no row in {path} to give its reason")
        reasons[miss["key"]] = rows[miss["key"]]
    return reasons


# DOCUMENT
WIDTH = 78
COUNT_WORDS = ["No", "One", "Two", "Three", "Four"]


def paragraph(text, indent=""):
    return textwrap.fill(text, WIDTH, initial_indent=indent, subsequent_indent=" " * len(indent)).split("\n")


def bullets(items):
    lines = []
    for item in items:
        lines += paragraph(item, "- ")
    return lines


def table(rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def status(misses, figure):
    miss = miss_of(misses, figure)
    if miss is None:
        return "met"
    if miss["key"]:
        return f"unmet, open item ``{miss['key']}``"
    return "unmet"


def cite_run_records(text):
    # Open items name run records by path; a document names them by title.
    def title(match):
        record = Path("runs") / f"{match.group(1)}.rst"
        if not record.exists():
            raise ReportError(f"an open item names {record}, which does not exist")
        return f'(run record "{record.read_text().splitlines()[0].strip()}")'
    return re.sub(r"\(runs/(\w+)\.rst\)", title, text)


def document(result, misses, reasons, tool_messages, run, commit):
    unmet = [name for name in ("trunk_off", "leaf", "reserved_shapes", "padding") if miss_of(misses, name)]
    if result["shapes"]:
        shapes = f"{result['shapes']:,} ({result['shape_kinds']})"
    else:
        shapes = "0"
    lines = [
        ".. Generated by scripts/write_conformance_doc.py from the conformance check's report"
        " (make conformance-doc RUN=<run>). Edit the generator, not this file.",
        "",
        "Balta-FRM rule conformance",
        "==========================",
        "",
    ]
    lines += paragraph(
        "``balta_frm`` is built on a restricted copy of the ASAP7 kit that carries three rules of "
        "the product. Clock wiring above the last buffer level runs on M6 and M7 and leaf clock "
        "nets on M2 to M5, every cell with five or more signal pins has one site of padding on each "
        "side, and one M6 and one M7 track in four stay free for the chip's own routing across the "
        "block. The limits are the specification's (Technology rules section of the Balta-FRM "
        "specification).")
    lines += [""]
    lines += paragraph(
        f"The figures below were measured by the project's conformance check "
        f"(``make own-conformance``) on the final database of run ``{run}``, built from commit "
        f"{commit}. None of them rests on the SRAM models.")
    lines += ["", "Figures", "-------", ""]
    lines += table([
        ("figure", "limit", f"measured (run ``{run}``)", "result"),
        ("clock wiring above the last buffer level on M6/M7",
         "100%",
         f"{result['trunk_share']:.2f}% of {result['trunk_total']:,.1f} um on {result['trunk_nets']:,} nets,"
         f" {result['trunk_off']:,.1f} um off M6/M7",
         status(misses, "trunk_off")),
        ("leaf clock wiring outside M2 to M5",
         "0 um",
         f"{result['leaf']:,.1f} um on {result['leaf_nets']:,} leaf nets",
         status(misses, "leaf")),
        ("block shapes on reserved M6/M7 tracks",
         "0",
         f"{shapes} on {result['tracks']:,} reserved tracks, {result['tracks_obstructed']:,} of them"
         " with their obstruction",
         status(misses, "reserved_shapes")),
        ("cells with five or more signal pins padded on both sides",
         "every one",
         f"{result['padded']:,} of {result['qualifying']:,}",
         status(misses, "padding")),
    ])
    lines += [""]

    verdict = f"The check's verdict is {result['verdict']}."
    if unmet and all(miss_of(misses, name)["key"] for name in unmet):
        one = len(unmet) == 1
        verdict += (
            f" {COUNT_WORDS[len(unmet)]} of the four figures {'misses its limit' if one else 'miss their limits'}."
            f" The check passes only because {'this miss stands' if one else 'each of these misses stands'}"
            " as an open item in ``signoff/pending``, which it reports as open instead of failing."
            f" The rules are not met until {'that item closes' if one else 'those items close'}.")
    elif unmet:
        verdict += (f" {COUNT_WORDS[len(unmet)]} of the four figures"
                    f" {'misses its limit' if len(unmet) == 1 else 'miss their limits'}.")
    else:
        verdict += " Every figure meets its limit."
    for miss in misses:
        if miss["figure"] == "stale":
            verdict += f" The check also failed on a stale open item, ``{miss['values'][0]}``."
    lines += paragraph(verdict)

    lines += ["", "Method", "------", ""]
    lines += paragraph("Every figure is taken from the routed and filled final database, shape by shape.")
    lines += [""]
    lines += bullets([
        "The clock network is traced from ``clk`` and ``ring_clk`` through buffers, inverters and "
        "clock gates. A net that reaches a register clock pin or an SRAM clock pin is a leaf net, "
        "and every other net of the network lies above the last buffer level.",
        "Wire length is summed segment by segment on each layer, vias left out. Wiring of a net "
        "above the last buffer level within 1 um of one of its own pins is the access to that pin "
        f"and is counted apart ({result['trunk_access']:,.1f} um), because a pin on a lower layer can "
        "be reached only through the lower layers. The figure is the length on M6 and M7 over the "
        "rest, which is the specification's measure (share of that clock wiring on M6 and M7).",
        "Leaf wiring on any layer other than M2 to M5 is summed. The check names this line "
        "``clock_leaf_above_m5``, but M1 counts as well.",
        "A shape on a reserved track is any M6 or M7 shape that overlaps one: routed signal wires "
        "and the metal of their vias, grid straps and grid vias, and block pins. Shapes inside "
        "cells and macros are not counted. Every reserved track must also carry a routing "
        "obstruction of its own width across the die. The specification counts block shapes on "
        "reserved tracks.",
        "A qualifying cell is a placed standard cell with five or more signal pins (clock and scan "
        "pins count, supplies do not). It is padded when the site on each side of it lies in its "
        "row and holds no cell other than fill. The specification counts the share of qualifying "
        "instances padded.",
    ])
    lines += [""]
    lines += paragraph(
        "The double spacing of the clock wiring above the last buffer level is set by its routing "
        "rule in the restricted kit and is not measured by this check.")
    if tool_messages:
        counts = ", ".join(f"{count} {name}" for name, count in sorted(tool_messages.items()))
        lines += [""]
        lines += paragraph(
            f"The report also holds tool messages ({counts}), which carry no figure.")

    if reasons:
        lines += ["", "Open items", "----------", ""]
        lines += paragraph(
            "Each unmet figure stands in ``signoff/pending`` with the reason below, as that file "
            "gave it when this page was written.")
        lines += [""]
        lines += bullets(f"``{key}``: {cite_run_records(reason)}" for key, reason in reasons.items())
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the conformance document from the conformance check's report.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True, help="name of the run that wrote the report")
    parser.add_argument("--commit", required=True, help="commit that the run was built from")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not re.fullmatch(r"\w+", args.run):
        parser.error(f"run name '{args.run}' is not a word")
    if not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        parser.error(f"commit '{args.commit}' is not a hash")

    try:
        figures, misses, tool_messages = read_report(args.report)
        result = collect(figures, misses)
        agree(result, misses)
        reasons = pending_reasons(args.pending, misses)
        text = document(result, misses, reasons, tool_messages, args.run, args.commit)
    except ReportError as error:
        print(f"write_conformance_doc: {args.report}: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text(text)
    temporary.replace(out)
    print(f"write_conformance_doc: wrote {out} from {args.report} (run {args.run}, {result['verdict']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
