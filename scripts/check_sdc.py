#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Constraint commands of the SDC standard, and the object queries that may
# stand inside brackets. Anything else is an unknown command.
SDC_COMMANDS = {
    "current_design", "current_instance", "set_hierarchy_separator", "set_units",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance",
    "set_max_fanout", "set_max_transition", "set_min_capacitance", "set_operating_conditions",
    "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_min_block_size", "set_wire_load_selection_group",
}
QUERIES = {"get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins",
           "get_ports", "all_clocks", "all_inputs", "all_outputs", "all_registers"}
OPT_PATH = re.compile(r"(?<![\w\\])/opt/")


# TCL WORDS
class Word:
    def __init__(self):
        self.text = ""
        self.braced = False
        self.variables = 0
        self.scripts = []


def parse_script(text, start=0, closing=None):
    """Commands of a Tcl script as lists of words, up to an unmatched closing bracket."""
    commands = []
    words = []
    index = start
    while index < len(text):
        char = text[index]
        if closing and char == closing and not words:
            return commands, index + 1
        if char in " \t\r":
            index += 1
        elif char == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
        elif char in "\n;" or (closing and char == closing):
            if words:
                commands.append(words)
                words = []
            if closing and char == closing:
                return commands, index + 1
            index += 1
        elif char == "#" and not words:
            while index < len(text) and text[index] != "\n":
                index += 2 if text[index] == "\\" else 1
        else:
            word, index = parse_word(text, index, closing)
            words.append(word)
    if closing:
        raise ValueError("a bracket is not closed")
    if words:
        commands.append(words)
    return commands, index


def parse_word(text, index, closing):
    word = Word()
    if text[index] == "{":
        depth = 0
        begin = index
        while index < len(text):
            char = text[index]
            if char == "\\":
                index += 2
                continue
            depth += {"{": 1, "}": -1}.get(char, 0)
            index += 1
            if depth == 0:
                word.text = text[begin + 1:index - 1]
                word.braced = True
                return word, index
        raise ValueError("a brace is not closed")
    quoted = text[index] == '"'
    index += quoted
    while index < len(text):
        char = text[index]
        if quoted and char == '"':
            return word, index + 1
        if not quoted and (char in " \t\r\n;" or (closing and char == closing)):
            return word, index
        if char == "\\":
            word.text += text[index:index + 2]
            index += 2
        elif char == "$":
            word.variables += 1
            word.text += char
            index += 1
        elif char == "[":
            script, index = parse_script(text, index + 1, "]")
            word.scripts.append(script)
            word.text += "[...]"
        else:
            word.text += char
            index += 1
    if quoted:
        raise ValueError("a quote is not closed")
    return word, index


# STANDALONE
def check_text(text, misses, need_units=True):
    """Only constraint commands and object queries, no variable, no file of this machine."""
    if OPT_PATH.search(text):
        misses.append("names a path under /opt")
    commands, _ = parse_script(text)
    counts = Counter()
    units = set()

    def check_words(words, allowed, where):
        name = words[0].text if not words[0].braced and not words[0].scripts else None
        if name == "set" and where == "command" and len(words) == 3 and words[1].text == "sdc_version":
            counts[name] += 1
        elif name not in allowed:
            misses.append(f"unknown {where} '{words[0].text}'")
            return
        elif where == "command":
            counts[name] += 1
        if name == "set_units":
            units.update(word.text for word in words[1::2])
        for word in words:
            if word.variables:
                misses.append(f"{name} reads a variable: {word.text}")
            if not word.braced and re.match(r"[~/]|\.\.?/", word.text):
                misses.append(f"{name} names a file: {word.text}")
            for script in word.scripts:
                for inner in script:
                    check_words(inner, QUERIES, "query")

    for words in commands:
        check_words(words, SDC_COMMANDS, "command")
    for option in ("-time", "-capacitance"):
        if need_units and option not in units:
            misses.append(f"set_units does not state {option[1:]}")
    return counts


# TIMER LOG
def check_log(path, accepted, periods, written, misses):
    clocks = {}
    finished = False
    unexpected = []
    notes = 0
    for line in open(path):
        line = line.rstrip("\n")
        finding = line[len("sdc: check_setup: "):] if line.startswith("sdc: check_setup: ") else line
        if any(pattern.match(finding) for pattern in accepted):
            notes += finding != line
            continue
        match = re.fullmatch(r"sdc: clock (\S+) period (\S+)", line)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        elif line == "sdc: check_setup done" and not written:
            finished = True
        else:
            unexpected.append(line)
    for line in unexpected[:10]:
        misses.append(f"timer: {line[:200]}")
    if len(unexpected) > 10:
        misses.append(f"timer: and {len(unexpected) - 10} more unexpected lines")
    if not finished and not written:
        misses.append("timer: check_setup did not finish")
    if set(clocks) != set(periods):
        misses.append(f"timer: clocks {sorted(clocks)}, expected {sorted(periods)}")
    for name, period in periods.items():
        if name in clocks and abs(clocks[name] - period) > 1e-3:
            misses.append(f"timer: clock {name} period {clocks[name]:g}, expected {period:g} in the kit's units")
    return clocks, notes


# WRITTEN AGAIN
def compare_source(path, counts, misses):
    """Every command of the source, kind by kind, but those that state units."""
    source_misses = []
    source = check_text(open(path).read(), source_misses, need_units=False)
    for miss in source_misses:
        misses.append(f"source: {miss}")
    for name in sorted(set(source) | set(counts)):
        if name in ("set", "set_units"):
            continue
        if source[name] != counts[name]:
            misses.append(f"{counts[name]} {name} commands written of {source[name]} read")


def main():
    parser = argparse.ArgumentParser(description="A hand-off SDC: standalone, and read cleanly by the timer.")
    parser.add_argument("--log", required=True, help="the timer's log of reading the SDC")
    parser.add_argument("--accepted", required=True, help="patterns of the timer's own lines that are expected")
    parser.add_argument("--period", action="append", required=True, metavar="CLOCK=VALUE")
    parser.add_argument("--written", action="store_true", help="the log is that of writing the SDC, not of checking it")
    parser.add_argument("--source", help="with --written, the SDC that was read, whose commands must all be written")
    parser.add_argument("sdc")
    options = parser.parse_args()

    misses = []
    try:
        periods = {name: float(value) for name, value in (item.split("=") for item in options.period)}
        accepted = [re.compile(line.rstrip("\n")) for line in open(options.accepted)
                    if line.strip() and not line.startswith("#")]
        counts = check_text(open(options.sdc).read(), misses)
        clocks, notes = check_log(options.log, accepted, periods, options.written, misses)
        if options.source:
            compare_source(options.source, counts, misses)
    except (OSError, ValueError, IndexError, re.error) as error:
        print(f"SDC CHECK FAIL {options.sdc}: cannot read the inputs: {error}")
        return 1

    summary = f"{sum(counts.values())} commands ({len(counts)} kinds), " + \
        ", ".join(f"clock {name} {period:g}" for name, period in sorted(clocks.items()))
    if misses:
        print(f"MISS {options.sdc}: {summary}")
        for miss in misses[:20]:
            print(f"  {miss}")
        print(f"SDC CHECK FAIL {options.sdc}: {len(misses)} misses")
        return 1
    if options.written:
        summary += ", written"
    else:
        summary += ", check_setup clean" + (f" but {notes} accepted notes" if notes else "")
    print(f"ok   {options.sdc}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
