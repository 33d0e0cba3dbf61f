"""Power figures of a sign-off run"""

import json
import re
import tomllib
from pathlib import Path

PEAK_MARGIN = 1.25
BLOCK_POWER_TOLERANCE = 0.001
# The solver's log prints three digits
SOLVER_POWER_TOLERANCE = 0.01


def load_report(folder):
    return json.loads((Path(folder) / "report.json").read_text())


def find_item(report, group, name):
    for item in report.get("checks", {}).get(group, {}).get("items", []):
        if item.get("name") == name:
            return item
    return None


def supply_nets(report):
    return [item["name"].split("/", 1)[1] for item in report.get("checks", {}).get("ir", {}).get("items", [])
            if item.get("name", "").startswith("drop/")]


def read_tcl_value(path, name):
    match = re.search(rf'^set ::so::{name} "([^"]*)"', Path(path).read_text(), re.M)
    return match.group(1) if match else None


def read_watts(path):
    """Instance powers that the drop script hands to the solver, in W."""
    line = re.search(r"^set ::so::watts \[list (.*)\]$", Path(path).read_text(), re.M)
    if not line:
        raise ValueError(f"{path} sets no instance powers")
    words = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', line.group(1))]
    if len(words) % 2:
        raise ValueError(f"{path} has an odd instance power list")
    return {name: float(value) for name, value in zip(words[::2], words[1::2])}


def conditions(report):
    """Power, mode, corner and workload window that the run used."""
    figures = report.get("figures", {})
    total = find_item(report, "power", "total")
    corner = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total["text"]) if total else None
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    counted = next((re.search(r"counted from (\S+) to (\S+) ns", note) for note in notes
                    if "counted from" in note), None)
    return {
        "power_mw": figures.get("power_mw"),
        "case": corner.group(1).removeprefix("case=") if corner else None,
        "mode": corner.group(2) if corner else None,
        "corner": corner.group(3) if corner else None,
        "window_ns": (float(counted.group(1)), float(counted.group(2))) if counted else None,
        "peak_ns": (figures.get("bench_peak_start_ns"), figures.get("bench_peak_end_ns")),
        "notes": notes,
    }


def limits_file(name, config_dir):
    """The limits file that a level's sign-off configuration includes."""
    config = Path(config_dir) / f"{name}.toml"
    root = Path(config_dir).resolve().parent
    data = tomllib.loads(config.read_text())
    includes = data.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    found = [root / path for path in includes if path.endswith(".limits.toml")]
    if len(found) != 1:
        raise ValueError(f"{config} includes {len(found)} limits files")
    return found[0]


def drop_share(name, config_dir):
    """A level's static drop share at peak, in percent, and the file that holds it."""
    path = limits_file(name, config_dir)
    share = tomllib.loads(path.read_text()).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)) or share <= 0:
        raise ValueError(f"{path} gives no ir_drop_pct")
    return float(share), path


def check_solver_power(check, report, folder, config_dir, block_runs):
    """The solver must get the run's whole power, lower levels included."""
    for net in supply_nets(report):
        try:
            log = (Path(folder) / "ir" / f"{net}.log").read_text()
            watts = float(re.search(r"^Total power\s*:\s*(\S+) W", log, re.M).group(1))
        except (OSError, AttributeError, ValueError) as error:
            check(False, f"{net}: the solver's log gives no total power ({error})")
            continue
        power = report.get("figures", {}).get("power_mw") or 0.0
        check(abs(1000.0 * watts - power) <= SOLVER_POWER_TOLERANCE * power,
              f"{net}: the solver drew {1000.0 * watts:.0f} mW of the run's {power:.1f} mW")

    # Instances of lower levels
    table = Path(folder) / "power" / "instances.tsv"
    try:
        masters = {}
        with table.open() as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"]:
                raise ValueError(f"{table} has no instance and cell columns")
            for line in handle:
                instance, cell = line.split("\t")[:2]
                masters[instance] = cell
    except (OSError, ValueError) as error:
        check(False, f"the instances of the power run cannot be read ({error})")
        return
    levels = {path.stem for path in Path(config_dir).glob("*.toml") if not path.name.endswith(".limits.toml")}
    blocks = {instance: cell for instance, cell in masters.items() if cell in levels}
    if not blocks:
        print(f"      no instance of another level ({', '.join(sorted(levels))}) in {table.name}")
        return

    # Power that the run states for each level below
    stated = {}
    for note in conditions(report)["notes"]:
        match = re.search(r"each (\S+) counts with the ([\d.]+) mW of its own run", note)
        if match:
            stated[match.group(1)] = float(match.group(2))
    for cell in sorted(set(blocks.values())):
        ok = cell in stated and stated[cell] > 0
        check(ok, f"the power run counts each {cell} with {stated.get(cell, 'no stated')} mW")
        own = block_runs.get(cell)
        if own is not None and cell in stated:
            check(abs(own - stated[cell]) <= 0.05 + BLOCK_POWER_TOLERANCE * own,
                  f"{cell}'s own run gives {own:.1f} mW and the top counts {stated[cell]:.1f} mW")

    # Power that the solver was given for each instance
    for net in supply_nets(report):
        script = Path(folder) / "ir" / f"{net}.tcl"
        try:
            watts = read_watts(script)
        except (OSError, ValueError) as error:
            check(False, f"{net}: the solver's instance powers cannot be read ({error})")
            continue
        for instance, cell in sorted(blocks.items()):
            milliwatts = 1000.0 * watts.get(instance, 0.0)
            expected = stated.get(cell)
            ok = milliwatts > 0 and (expected is None or
                                     abs(milliwatts - expected) <= 0.05 + BLOCK_POWER_TOLERANCE * expected)
            check(ok, f"{net}: {instance} ({cell}) carries {milliwatts:.1f} mW in the drop run")


def find_def(report, folder, given=None):
    """The DEF that the run read, by the name in its report, and its recorded hash."""
    names = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(names) != 1:
        return None, None
    name = names[0]
    if given:
        return Path(given), report["inputs"][name]
    candidates = [Path(name)]
    # Runs live in BUILD/signoff/NAME, and the report names inputs from the project's root
    parts = Path(name).parts
    if len(parts) > 1:
        candidates.append(Path(folder).resolve().parent.parent.joinpath(*parts[1:]))
    found = next((path for path in candidates if path.is_file()), candidates[0])
    return found, report["inputs"][name]
