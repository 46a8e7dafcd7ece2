"""Compare a usrx_clocking cycle log with the reference divider phase."""

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "model"))

from usrx_model import divider_phases  # noqa: E402

GATES = ["clk_half_estimator", "clk_half_estimate_table", "clk_half_user_table", "clk_qtr_output"]
NOMINAL = [2, 2, 2, 4]
DOMAIN_RESETS = ["half_reset", "half_reset", "half_reset", "qtr_reset"]
DOMAIN_RESET_BITS = [0, 0, 0, 1]
REPORT_LIMIT = 12
KINDS = [
    "unknown div_phase",
    "div_phase mismatch",
    "divided edges against the reference",
    "short divided period",
    "short divided period at reset entry",
    "undecided divided edge at reset entry",
    "clk_half edge against div_phase",
    "clk_qtr edge against div_phase",
    "clk_half gates disagree",
    "unclean divided pulse",
]


def read_log(path):
    rows = []
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                finished = True
                break
            cycle, rst, sync, phase, levels = fields[:5]
            edges = [int(x) for x in fields[5:9]]
            if len(fields) != 10:
                raise ValueError(f"log row of cycle {cycle} has {len(fields)} fields, not 10")
            if int(cycle) != len(rows):
                raise ValueError(f"log skips from cycle {len(rows) - 1} to {cycle}")
            rows.append({
                "rst": rst,
                "sync": sync,
                "phase": int(phase, 2) if set(phase) <= {"0", "1"} else None,
                "phase_text": phase,
                "levels": levels[::-1],
                "edges": edges,
                "divided_resets": fields[9][::-1],
            })
    return rows, finished


def find_resets(rows):
    resets = []
    low = None
    for u, row in enumerate(rows):
        if row["rst"] not in ("0", "1"):
            raise ValueError(f"core_rst_n is {row['rst']} in cycle {u}")
        if row["rst"] == "0" and low is None:
            low = u
        elif row["rst"] == "1" and low is not None:
            if u - low < 16:
                raise ValueError(f"core_rst_n low for only {u - low} cycles from cycle {low}")
            resets.append((low, u))
            low = None
    if low is not None:
        raise ValueError(f"core_rst_n still low at the end of the log (from cycle {low})")
    return resets


def find_rises(rows, resets):
    # The div_sync sample register is cleared while the synchronized reset is
    # high, that is in cycles t1+2 to t0+1.
    cleared = set()
    for low, release in resets:
        cleared.update(range(low + 2, release + 2))
    rises = []
    for u, row in enumerate(rows):
        if row["sync"] not in ("0", "1"):
            raise ValueError(f"div_sync is {row['sync']} in cycle {u}")
        previous = "0" if u == 0 or u - 1 in cleared else rows[u - 1]["sync"]
        if u in cleared or row["sync"] != "1" or previous != "0":
            continue
        for low, _ in resets:
            if low - 1 <= u <= low + 1:
                raise ValueError(f"div_sync rise in cycle {u} meets the reset sampled at {low}")
        rises.append(u)
    return rises


def running_windows(resets, length):
    windows = []
    for index, (_, release) in enumerate(resets):
        end = resets[index + 1][0] + 2 if index + 1 < len(resets) else length - 1
        windows.append((release + 4, end))
    return windows


def entry_hold(t1, rises, expected):
    # A rise at t that moves the phase holds cycles t+4 to t+7, so an entry
    # sampled at t+2 to t+7 has its first forced edges in or next to the hold.
    for t in rises:
        if t1 - 7 <= t <= t1 - 2 and expected[t] in (1, 2, 3) and not any(t - 8 < r < t for r in rises):
            return t
    return None


def entry_phase(t1, rises, expected):
    if entry_hold(t1, rises, expected) is not None:
        return "hold"
    return expected[t1]


def coverage(rows, rises, resets, expected):
    changing = [t for t in rises if t + 4 < len(expected) and expected[t + 4] == 3]
    releases = {release for _, release in resets}
    counts = {
        "phase-changing rise": len(changing),
        "rise asking for the running phase": sum(1 for t in rises if t + 4 < len(expected) and expected[t + 4] == 0),
        "rise during a hold window": sum(1 for t in rises if any(r < t < r + 8 for r in changing)),
        "rise within the four cycles of a hold window": sum(1 for t in rises if any(r + 4 <= t < r + 8 for r in changing)),
        "div_sync held high for 8 cycles or more": 0,
        "div_sync held high across a reset": sum(1 for t in rises if t - 2 in releases and rows[t - 2]["sync"] == "1"),
        "rise in the first cycle after a release": sum(1 for t in rises if t - 2 in releases and rows[t - 2]["sync"] == "0"),
        "reset in mid-run": len(resets) - 1,
    }
    entries = [entry_phase(t1, rises, expected) for t1, _ in resets[1:]]
    for phase in range(4):
        counts[f"reset entry at phase {phase}"] = entries.count(phase)
    counts["reset entry in a hold window"] = entries.count("hold")
    run = 0
    for row in rows:
        run = run + 1 if row["sync"] == "1" else 0
        if run == 8:
            counts["div_sync held high for 8 cycles or more"] += 1
    return counts


def check(rows):
    resets = find_resets(rows)
    if not resets or resets[0][0] != 0:
        raise ValueError("the log does not start in reset")
    rises = find_rises(rows, resets)
    expected = divider_phases(len(rows), rises, resets)
    start = resets[0][0] + 5
    errors = []

    # phase and edges, cycle by cycle
    edge_cycles = [[] for _ in GATES]
    for u in range(start, len(rows)):
        row = rows[u]
        phase = row["phase"]
        if phase is None:
            errors.append((u, "unknown div_phase", f"div_phase is {row['phase_text']}"))
        elif expected[u] != 4 and phase != expected[u]:
            errors.append((u, "div_phase mismatch", f"div_phase {phase}, expected {expected[u]}"))

        edges = []
        for g, name in enumerate(GATES):
            level = row["levels"][g]
            count = row["edges"][g]
            if level not in ("0", "1") or count > 1 or count != int(level):
                errors.append((u, "unclean divided pulse", f"{name} is not a clean core pulse ({count} rises, level {level})"))
            edges.append(level == "1")
            if level == "1":
                edge_cycles[g].append(u)
        if len(set(edges[:3])) != 1:
            errors.append((u, "clk_half gates disagree", f"clk_half gate edges {edges[0]:d}{edges[1]:d}{edges[2]:d}"))
        if expected[u] != 4:
            if edges[0] != (expected[u] in (0, 2)) or edges[3] != (expected[u] == 0):
                errors.append((u, "divided edges against the reference",
                               f"clk_half edge {edges[0]:d}, clk_qtr edge {edges[3]:d}, reference phase {expected[u]}"))
        if phase is not None:
            if edges[0] != (phase in (0, 2)):
                errors.append((u, "clk_half edge against div_phase", f"clk_half edge {edges[0]:d} with div_phase {phase}"))
            if edges[3] != (phase == 0):
                errors.append((u, "clk_qtr edge against div_phase", f"clk_qtr edge {edges[3]:d} with div_phase {phase}"))

    # divided periods outside reset
    for first, last in running_windows(resets, len(rows)):
        for g, name in enumerate(GATES):
            inside = [u for u in edge_cycles[g] if first <= u <= last]
            for a, b in zip(inside, inside[1:]):
                if b - a < NOMINAL[g]:
                    errors.append((b, "short divided period", f"{name} period {b - a} after the edge in cycle {a}, "
                                      f"nominal {NOMINAL[g]}"))

    # divided periods at reset entry
    # A period that starts at an edge where the domain's registers still work
    # (their reset not yet taken) carries table writes and LLR output changes,
    # so it must be a full one, forced edge or not.
    for t1, t0 in resets[1:]:
        phase = entry_phase(t1, rises, expected)
        where = "in a hold window" if phase == "hold" else f"at phase {phase}"
        for g, name in enumerate(GATES):
            around = [u for u in edge_cycles[g] if t1 - 8 <= u <= t0 + 4]
            for a, b in zip(around, around[1:]):
                state = rows[a]["divided_resets"][DOMAIN_RESET_BITS[g]]
                if state not in ("0", "1"):
                    errors.append((a, "undecided divided edge at reset entry",
                                   f"reset entry {where} (t1 = {t1}): {DOMAIN_RESETS[g]} is {state} at the "
                                   f"{name} edge at t1{a - t1:+d}, so its next period cannot be judged"))
                elif state == "0" and b - a < NOMINAL[g]:
                    errors.append((b, "short divided period at reset entry",
                                   f"reset entry {where} (t1 = {t1}): {name} edge at t1{b - t1:+d} comes "
                                   f"{b - a:.1f} ns after the working edge at t1{a - t1:+d}, nominal {NOMINAL[g]:.1f} ns"))

    counts = coverage(rows, rises, resets, expected)
    errors.sort(key=lambda error: (error[0], KINDS.index(error[1])))
    return errors, counts, rises, resets


def main():
    if len(sys.argv) != 2:
        print("FAIL: usage: divider_phase.py LOG")
        return 2
    try:
        rows, finished = read_log(sys.argv[1])
        if not finished:
            print(f"FAIL: the simulation log stops after {len(rows)} cycles")
            return 1
        errors, counts, rises, resets = check(rows)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{len(rows)} cycles, {len(rises)} div_sync rises, resets (t1, t0) {resets}")
    for name, count in counts.items():
        print(f"  {name}: {count}")
    kinds = {}
    for _, kind, _ in errors:
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in kinds.items():
        print(f"{count} x {kind}")
    for cycle, _, message in errors[:REPORT_LIMIT]:
        print(f"cycle {cycle}: {message}")
    if len(errors) > REPORT_LIMIT:
        print(f"... {len(errors) - REPORT_LIMIT} more")

    missing = [name for name, count in counts.items() if count == 0]
    if errors:
        cycle, _, message = errors[0]
        print(f"FAIL: {len(errors)} divider errors, first in cycle {cycle}: {message}")
        return 1
    if missing:
        print(f"FAIL: the stimulus covers no {', '.join(missing)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
