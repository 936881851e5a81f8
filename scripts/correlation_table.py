#!/usr/bin/env python3
import json
import os
import sys

# Both timers compute the same arcs from the same netlist, parasitics and constraints: ends between registers agree
# within 0.2 ps at setup and 0.9 ps at hold. Ends at budgeted ports are compared like for like (see
# scripts/correlation_ends.tcl) and held to the same tolerance.
TOLERANCE_PS = 1.0
LEVELS = ("capstan_dru", "dru_bank")
MODES = ("func", "shift")
CHECKS = (("setup", "slow", "SS"), ("hold", "fast", "FF"))


def read_ends(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise SystemExit(f"FAIL {path} is missing or empty")
    own, given = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in ("own", "given"):
                raise SystemExit(f"FAIL {path}:{number} is not a timing end line: {line.strip()}")
            kind, end, slack, tied, start, like, reference = fields
            if start not in ("port", "register"):
                raise SystemExit(f"FAIL {path}:{number} names no kind of start: {line.strip()}")
            (own if kind == "own" else given)[end] = (float(slack), int(tied), start, float(like), reference)
    if not own:
        raise SystemExit(f"FAIL {path} lists no end of its own")
    return own, given


def signoff_slack(signoff_dir, level, check, mode, tag):
    path = os.path.join(signoff_dir, level, "report.json")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL {path} is missing")
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    name = f"{check}_slack_{mode}_{tag}_ns"
    if name not in figures:
        raise SystemExit(f"FAIL {path} has no figure {name}")
    return figures[name] * 1000.0


# DIR holds LEVEL_MODE_CORNER.{router,views,sta}.txt and SIGNOFF_DIR the report.json of each level's sign-off
# run on the same layouts.
def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: correlation_table.py DIR SIGNOFF_DIR OUT_TEXT OUT_RST")
    folder, signoff_dir, out_text, out_rst = sys.argv[1:]
    failures = []
    text = []
    rst_rows = []
    summary = []
    largest = {"setup": (0.0, ""), "hold": (0.0, ""), "port": (0.0, ""), "like": (0.0, "")}

    for level in LEVELS:
        for mode in MODES:
            for check, corner, tag in CHECKS:
                stem = os.path.join(folder, f"{level}_{mode}_{corner}")
                router_own, _ = read_ends(stem + ".router.txt")
                views_own, views_given = read_ends(stem + ".views.txt")
                sta_own, sta_given = read_ends(stem + ".sta.txt")
                signoff = signoff_slack(signoff_dir, level, check, mode, tag)
                title = f"{level} {mode} {check} at {tag}"
                text.append(f"{title}: sign-off worst {signoff:.1f} ps")
                text.append(f"  {'end':60s} {'router':>8s} {'1by1':>8s} {'OpenSTA':>8s} {'gap':>7s} {'like':>7s} {'tied':>4s}  cause")
                for end, (router, tied, router_start, router_like, router_ref) in sorted(router_own.items(),
                                                                                         key=lambda item: item[1][0]):
                    if end not in views_given or end not in sta_given:
                        failures.append(f"{title}: {end} was not timed in every session")
                        continue
                    one_by_one, _, _, views_like, _ = views_given[end]
                    sta, _, sta_start, sta_like, sta_ref = sta_given[end]
                    budgeted = sta_ref != "-" or router_ref != "-"
                    gap = sta - router
                    residual = sta - one_by_one
                    like_gap = sta_like - views_like
                    if budgeted:
                        # A port's budget counts from its reference pin. Each session reads the slack again from
                        # the late arrival at the hand-off reference pin with no reconvergence credit, and that
                        # reading is held to the tolerance; the plain gap is the two timers' ways of counting.
                        if abs(like_gap) > TOLERANCE_PS:
                            cause = f"unexplained at a budgeted port, {like_gap:+.1f} ps like for like"
                            failures.append(f"{title}: {end} reads {sta_like:.1f} ps in OpenSTA and {views_like:.1f} ps "
                                            f"in the router with inputs one by one, like for like at the port")
                        else:
                            pin = "" if router_ref == sta_ref else f"; the router's reference pin {router_ref}"
                            cause = f"port budget reference, {like_gap:+.1f} ps like for like{pin}"
                        if gap > largest["port"][0]:
                            largest["port"] = (gap, f"{title}, {end}")
                        if abs(like_gap) > abs(largest["like"][0]):
                            largest["like"] = (like_gap, f"{title}, {end}")
                    elif abs(residual) > TOLERANCE_PS:
                        cause = f"unexplained, {residual:+.1f} ps with inputs one by one"
                        failures.append(f"{title}: {end} reads {sta:.1f} ps in OpenSTA and {one_by_one:.1f} ps "
                                        f"in the router with inputs one by one")
                    elif abs(gap) <= TOLERANCE_PS:
                        cause = "none"
                    else:
                        cause = f"joint inputs in {tied} cells" if tied else "joint inputs, no tied cell found"
                    if not budgeted and gap > largest[check][0]:
                        largest[check] = (gap, f"{title}, {end}")
                    text.append(f"  {end:60s} {router:8.1f} {one_by_one:8.1f} {sta:8.1f} {gap:+7.1f} {like_gap:+7.1f} "
                                f"{tied:4d}  {cause}")
                    rst_rows.append((level, mode, check, end, router, one_by_one, sta, gap, like_gap, cause))
                router_worst = min(facts[0] for facts in router_own.values())
                views_worst = min(facts[0] for facts in views_own.values())
                sta_worst = min(facts[0] for facts in sta_own.values())
                views_registers = [facts[0] for end, facts in views_own.items() if "/" in end and facts[2] == "register"]
                sta_registers = [facts[0] for end, facts in sta_own.items() if "/" in end and facts[2] == "register"]
                if not views_registers or not sta_registers:
                    failures.append(f"{title}: no path between registers among the worst ten of a session")
                elif abs(min(sta_registers) - min(views_registers)) > TOLERANCE_PS:
                    failures.append(f"{title}: OpenSTA's worst path between registers reads {min(sta_registers):.1f} ps, "
                                    f"the router's with inputs one by one {min(views_registers):.1f} ps")
                text.append(f"  worst: router {router_worst:.1f}, one by one {views_worst:.1f}, "
                            f"OpenSTA {sta_worst:.1f}, sign-off {signoff:.1f} ps")
                text.append("")
                summary.append((level, mode, check, tag, router_worst, views_worst, sta_worst, signoff))

    kinds = {"setup": "setup gap at a register", "hold": "hold gap at a register",
             "port": "gap at a budgeted port as each timer counts", "like": "gap at a budgeted port like for like"}
    for check, kind in kinds.items():
        gap, where = largest[check]
        text.append(f"largest {kind}, OpenSTA over the router: {gap:+.1f} ps ({where or 'no positive gap'})")

    with open(out_text, "w") as handle:
        handle.write("\n".join(text) + "\n")

    rst = [".. Generated by scripts/correlation_table.py in make check-views.", "",
           ".. list-table:: Worst slack of each level, mode and check (ps)", "   :header-rows: 1", "",
           "   * - Level, mode, check", "     - Router", "     - Router, inputs one by one", "     - OpenSTA, views",
           "     - Sign-off"]
    for level, mode, check, tag, router, views, sta, signoff in summary:
        rst += [f"   * - {level}, {mode}, {check} at {tag}", f"     - {router:+.1f}", f"     - {views:+.1f}",
                f"     - {sta:+.1f}", f"     - {signoff:+.1f}"]
    rst += ["", ".. csv-table:: The router's ten worst ends of each level, mode and check (ps)",
            '   :header: "Level, mode, check", "End", "Router", "One by one", "OpenSTA", "Gap", "Like for like", '
            '"Cause"', ""]
    for level, mode, check, end, router, views, sta, gap, like_gap, cause in rst_rows:
        rst.append(f'   "{level}, {mode}, {check}", "``{end}``", {router:+.1f}, {views:+.1f}, {sta:+.1f}, {gap:+.1f}, '
                   f'{like_gap:+.1f}, "{cause}"')
    with open(out_rst, "w") as handle:
        handle.write("\n".join(rst) + "\n")

    print("\n".join(text))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"CORRELATION {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
