#!/usr/bin/env python3
"""Power estimate of a grade's top at its own core period.

Sign-off's power check times the top's workload at the period of the run
that made it. The top's workload runs core_clk at 1.25 ns at every grade
(Bazaruto-CME plan, section Speed grade 850 MHz, G1), so at 850 MHz sign-off
gives the power of that run but does not take it as the grade's figure. This
script starts from the same per-instance power that sign-off wrote for that
run (power/instances.tsv of the top's sign-off folder) and scales it:

* the top's own cells: internal and switching power by workload period /
  grade period, leakage as it is. Scaling all dynamic power with the clock
  is an upper bound, since the workload's offered load is fixed in ns and
  only the clocked part of the activity follows the clock;
* each macro named under power.macro_mw in the top's limits: that figure,
  added to each instance, as sign-off adds it;
* each partition instance: the partition's own sign-off power (figure
  power_mw of its report), which its own workload ran at the grade's period.

Inputs (environment): TOP_REPORT, TOP_INSTANCES, TOP_LIMITS, CHANNEL_REPORT,
PARTITION_CELL (cme_channel), POWER_OUT (an rst table). The grade period is
the top report's figure period_core_clk_ns; the workload period is read from
the power check's item "total". Anything missing or unread fails the run.
"""
import csv
import json
import os
import re
import sys
import tomllib


def fail(msg):
    print(f"GRADE_POWER FAIL {msg}")
    sys.exit(1)


def need(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


def load_json(path):
    try:
        with open(path) as f:
            return json.load(f)
    except (OSError, ValueError) as e:
        fail(f"cannot read {path}: {e}")


def table_row(label, at_run, at_grade):
    return f"{label:35} {at_run:9.3f} mW   {at_grade:9.3f} mW"


def main():
    top = load_json(need("TOP_REPORT"))
    channel = load_json(need("CHANNEL_REPORT"))
    instances = need("TOP_INSTANCES")
    limits_path = need("TOP_LIMITS")
    partition_cell = need("PARTITION_CELL")
    out = need("POWER_OUT")

    try:
        with open(limits_path, "rb") as f:
            limits = tomllib.load(f)
    except (OSError, tomllib.TOMLDecodeError) as e:
        fail(f"cannot read {limits_path}: {e}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})

    period = top.get("figures", {}).get("period_core_clk_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        fail("the top's report has no figure period_core_clk_ns")
    power_check = top.get("checks", {}).get("power")
    if not isinstance(power_check, dict):
        fail("the top's report has no power check")
    total_items = [i for i in power_check.get("items", []) if i.get("name") == "total"]
    if len(total_items) != 1:
        fail("the top's power check has no item 'total'")
    m = re.search(r"period_ns=([0-9.]+)", total_items[0].get("text", ""))
    if not m:
        fail(f"cannot read the workload period in: {total_items[0].get('text')}")
    workload_period = float(m.group(1))
    channel_mw = channel.get("figures", {}).get("power_mw")
    if not isinstance(channel_mw, (int, float)) or channel_mw <= 0:
        fail("the partition's report has no figure power_mw")

    cols = ("internal_w", "switching_w", "leakage_w", "total_w")
    cells = {c: 0.0 for c in cols}
    partitions = 0
    macros = {}
    rows = 0
    try:
        with open(instances) as f:
            reader = csv.DictReader(f, delimiter="\t")
            if reader.fieldnames is None or not set(("instance", "cell") + cols) <= set(reader.fieldnames):
                fail(f"{instances} lacks the columns instance, cell, {', '.join(cols)}")
            for row in reader:
                rows += 1
                try:
                    values = {c: float(row[c]) for c in cols}
                except (TypeError, ValueError):
                    fail(f"{instances}: unparsed row {rows}: {row}")
                if row["cell"] == partition_cell:
                    partitions += 1
                    if any(values[c] != 0.0 for c in cols):
                        fail(f"{instances}: partition {row['instance']} has power of its own in the table")
                    continue
                if row["cell"] in macro_mw:
                    macros[row["cell"]] = macros.get(row["cell"], 0) + 1
                for c in cols:
                    cells[c] += values[c]
    except OSError as e:
        fail(f"cannot read {instances}: {e}")
    if rows == 0:
        fail(f"{instances} has no instance")
    if partitions == 0:
        fail(f"{instances} has no instance of {partition_cell}")

    ratio = workload_period / period
    mw = {c: cells[c] * 1e3 for c in cols}
    macro_add = sum(macro_mw[c] * n for c, n in macros.items())
    part_mw = partitions * channel_mw
    at_run = mw["total_w"] + macro_add + part_mw
    dyn_scaled = (mw["internal_w"] + mw["switching_w"]) * ratio
    estimate = dyn_scaled + mw["leakage_w"] + macro_add + part_mw

    lines = [
        "Power of the grade's top, estimated at its own period",
        "",
        f"Generated by flow/checks/grade_power.py from {os.environ['TOP_REPORT']},",
        f"{instances} and {os.environ['CHANNEL_REPORT']}.",
        f"Workload period {workload_period} ns, grade period {period} ns, ratio {ratio:.4f}.",
        "",
        "=================================== ============== ==============",
        "Part                                At workload    At grade",
        "=================================== ============== ==============",
        table_row("Top's cells and SRAMs, internal", mw["internal_w"], mw["internal_w"] * ratio),
        table_row("Top's cells and SRAMs, switching", mw["switching_w"], mw["switching_w"] * ratio),
        table_row("Top's cells and SRAMs, leakage", mw["leakage_w"], mw["leakage_w"]),
        table_row("Macros, power.macro_mw", macro_add, macro_add),
        table_row(f"Partitions, {partitions} x {channel_mw:.2f} mW", part_mw, part_mw),
        table_row("Total", at_run, estimate),
        "=================================== ============== ==============",
    ]
    text = "\n".join(lines) + "\n"
    with open(out, "w") as f:
        f.write(text)
    print(text, end="")
    print(f"GRADE_POWER DONE estimate {estimate:.2f} mW at {period} ns (workload {workload_period} ns: {at_run:.2f} mW)")


if __name__ == "__main__":
    main()
