"""Figures, items and power tables of finished signoff runs."""

import json
import os
import re

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class ReportError(Exception):
    pass


class Run:

    def __init__(self, folder):
        self.folder = folder
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                self.report = json.load(handle)
        except (OSError, ValueError) as error:
            raise ReportError(f"cannot read {path}: {error}")
        for key in ("top", "figures", "checks"):
            if key not in self.report:
                raise ReportError(f"{path} has no {key}")
        self.top = self.report["top"]

    def figure(self, name):
        value = self.report["figures"].get(name)
        if not isinstance(value, (int, float)):
            raise ReportError(f"{self.folder} gives no figure {name}")
        return float(value)

    def check(self, name):
        check = self.report["checks"].get(name)
        if check is None:
            raise ReportError(f"{self.folder} did not run the check {name}")
        return check

    def passed(self, name):
        return self.check(name).get("status") == "pass"

    def power_run(self):
        """The bench run whose activity gave the power, as the power check names it."""
        for item in self.check("power").get("items", []):
            if item.get("name") == "total":
                match = re.search(r"on the run (\S+?),", item.get("text", ""))
                if match:
                    return match.group(1)
        raise ReportError(f"{self.folder}: the power check names no run")

    def block_power(self, block):
        """The mW that the top counts for each copy of a hardened block."""
        for note in self.check("power").get("notes", []):
            match = re.match(rf"each {re.escape(block)} counts with the (\S+) mW of its own run", note)
            if match:
                return float(match.group(1))
        raise ReportError(f"{self.folder}: the power check gives no own-run power for {block}")

    def instances(self):
        """Rows of power/instances.tsv as (instance, cell, internal, switching, leakage, total) in W."""
        path = os.path.join(self.folder, "power", "instances.tsv")
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ReportError(f"cannot read {path}: {error}")
        if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path} does not begin with the expected header")
        rows = []
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            try:
                rows.append((fields[0], fields[1], *map(float, fields[2:6])))
            except (IndexError, ValueError):
                raise ReportError(f"{path} line {number} is not a row of six fields")
        if not rows:
            raise ReportError(f"{path} has no instances")
        return rows
