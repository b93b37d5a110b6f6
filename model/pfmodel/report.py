# Model reports

import argparse
import math
import os
import sys
import time

from . import board, cases, engine_constants as ec, generator, scenario as sc

NOMINAL_SEED = 2024
NOMINAL_EVENTS = 2000
MAXIMUM_SEED = 303
MAXIMUM_EVENTS = 1000
ACCEPT = board.AcceptInfo(0, 0, 0, 0, False, 0, False)


def say(message):
    print(message, flush=True)


def _mean_rms(values):
    if not values:
        return float("nan"), float("nan")
    mean = sum(values) / len(values)
    return mean, math.sqrt(sum(v * v for v in values) / len(values))


def residuals(events, seed, config):
    gen = generator.Generator(seed)
    linked_all, linked_charged = [], []
    neutral_total = neutral_found = 0
    significant_total = significant_found = 0
    clean_total = clean_flagged = 0
    tracks_total = tracks_right = 0
    for index in range(events):
        event = generator.nominal_event(gen, mode="jet" if index % 4 == 3 else "uniform")
        result = board.process_event(ACCEPT, event.link_objects(),
                                     board.clean_states(event.link_objects()), config)
        cluster_keys, track_keys = event.frame_index()
        truth = {(link << 7) | position: event.truth[i]
                 for i, (link, position) in enumerate(cluster_keys)}
        owner = {}
        for i, item in enumerate(event.truth):
            for track in item.tracks:
                link, position = cluster_keys[i]
                owner[track] = (link << 7) | position
        links = {}
        for region in result.regions:
            links.update(region.links)
            for key, (excess, variance, neutral, count) in region.residuals.items():
                item = truth[key]
                if count:
                    pull = excess / math.sqrt(variance)
                    linked_all.append(pull)
                    if item.neutral_energy == 0:
                        linked_charged.append(pull)
                if item.neutral_energy > 0 and not item.tracks:
                    neutral_total += 1
                    neutral_found += neutral
                    sigma = math.sqrt(config.cal_b + config.cal_a * item.neutral_energy / 16)
                    if item.neutral_energy > 5 * sigma:
                        significant_total += 1
                        significant_found += neutral
                if item.neutral_energy == 0:
                    clean_total += 1
                    clean_flagged += neutral
        for i, (link, position) in enumerate(track_keys):
            if event.tracks[i].pt >= config.pt_link:
                tracks_total += 1
                tracks_right += links.get((link << 7) | position) == owner.get(i)
        if (index + 1) % 500 == 0:
            say("  residuals: %d of %d events" % (index + 1, events))
    mean_all, rms_all = _mean_rms(linked_all)
    mean_charged, rms_charged = _mean_rms(linked_charged)
    return dict(events=events, linked=len(linked_all), mean_all=mean_all, rms_all=rms_all,
                charged=len(linked_charged), mean_charged=mean_charged, rms_charged=rms_charged,
                neutral_total=neutral_total, neutral_found=neutral_found,
                significant_total=significant_total, significant_found=significant_found,
                clean_total=clean_total, clean_flagged=clean_flagged,
                tracks_total=tracks_total, tracks_right=tracks_right)


def maximum_scan(events, seed, config):
    gen = generator.Generator(seed)
    slowest, mismatches, checked = [], [], 0
    for index in range(events):
        event = generator.maximum_event(gen)
        result = board.process_event(ACCEPT, event.link_objects(),
                                     board.clean_states(event.link_objects()), config)
        slowest.append(max(result.cycles))
        problems = board.regional_mismatches(result, config)
        checked += sum(len(r.links) + len(r.accumulated) for r in result.regions)
        mismatches += [(index,) + p for p in problems]
        if (index + 1) % 250 == 0:
            say("  maximum occupancy: %d of %d events, slowest %d cycles, %d mismatches"
                % (index + 1, events, max(slowest), len(mismatches)))
    tie = cases.tie_constructs(config)
    result = board.process_event(ACCEPT, tie.link_objects(), board.clean_states(tie.link_objects()),
                                 config)
    checked += sum(len(r.links) + len(r.accumulated) for r in result.regions)
    mismatches += [("ties",) + p for p in board.regional_mismatches(result, config)]
    return slowest, mismatches, checked


def outcome_tally(progress=None):
    """Copies per outcome in every case the writer commits."""
    names = list(board.OUTCOME_CODES)
    rows = []
    for builder in cases.BUILDERS:
        if builder is cases.case_max_worst:
            continue
        scenario = builder()
        if not scenario.committed:
            continue
        outcome = sc.run(scenario)
        counts = dict.fromkeys(names, 0)
        kept = dict(missing=0, damaged=0)
        for result in outcome.results:
            for link in result.links:
                counts[link.outcome_a] += 1
                counts[link.outcome_b] += 1
                kept["missing"] += link.missing
                kept["damaged"] += link.damaged is not None
        rows.append((scenario.name, len(outcome.results), counts, kept))
        if progress:
            progress("  outcomes: %s" % scenario.name)
    return names, rows


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python -m pfmodel.report")
    parser.add_argument("--out", default="build/model/report")
    parser.add_argument("--nominal", type=int, default=NOMINAL_EVENTS)
    parser.add_argument("--maximum", type=int, default=MAXIMUM_EVENTS)
    parser.add_argument("--overlap", type=int, default=board.OVERLAP,
                        help="overlap band in φ units (32 in the design)")
    parser.add_argument("--outcomes", action="store_true",
                        help="also count the copy outcomes of the committed cases")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    config = board.Config(overlap=args.overlap)
    failures = []
    started = time.time()
    constants = "START_LAT %d, LINK_LAT %d, ACC_LAT %d, CMP_LAT %d, ACC_II %d" % (
        ec.START_LAT, ec.LINK_LAT, ec.ACC_LAT, ec.CMP_LAT, ec.ACC_II)

    say("residuals over %d nominal events (seed %d)" % (args.nominal, NOMINAL_SEED))
    stats = residuals(args.nominal, NOMINAL_SEED, config)
    lines = [
        "command: python -m pfmodel.report --nominal %d --maximum %d --overlap %d"
        % (args.nominal, args.maximum, args.overlap),
        "nominal events: %d (150 clusters, 40 tracks, every fourth jet-like, seed %d)"
        % (stats["events"], NOMINAL_SEED),
        "linked clusters: %d, normalised residual mean %.3f rms %.3f"
        % (stats["linked"], stats["mean_all"], stats["rms_all"]),
        "linked clusters without neutral energy: %d, mean %.3f rms %.3f"
        % (stats["charged"], stats["mean_charged"], stats["rms_charged"]),
        "neutral-only clusters flagged: %d of %d (%.1f%%)"
        % (stats["neutral_found"], stats["neutral_total"],
           100.0 * stats["neutral_found"] / max(1, stats["neutral_total"])),
        "neutral-only clusters above 5 sigma flagged: %d of %d (%.1f%%)"
        % (stats["significant_found"], stats["significant_total"],
           100.0 * stats["significant_found"] / max(1, stats["significant_total"])),
        "clusters without neutral energy flagged (fake rate): %d of %d (%.2f%%)"
        % (stats["clean_flagged"], stats["clean_total"],
           100.0 * stats["clean_flagged"] / max(1, stats["clean_total"])),
        "tracks above PT_LINK linked to their own cluster: %d of %d (%.1f%%)"
        % (stats["tracks_right"], stats["tracks_total"],
           100.0 * stats["tracks_right"] / max(1, stats["tracks_total"])),
    ]
    with open(os.path.join(args.out, "residuals.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        say("  " + line)
    if not stats["linked"] or abs(stats["mean_charged"]) > 0.3 or not 0.7 < stats["rms_charged"] < 1.5:
        failures.append("residuals of linked clusters are not near mean 0 and rms 1")

    say("engine cycles and regional linking over %d uniform maximum-occupancy events (seed %d)"
        % (args.maximum, MAXIMUM_SEED))
    slowest, mismatches, checked = maximum_scan(args.maximum, MAXIMUM_SEED, config)
    worst = max(slowest)
    over = sum(1 for c in slowest if c > ec.CYCLE_BUDGET)
    histogram = {}
    for count in slowest:
        histogram[count // 20 * 20] = histogram.get(count // 20 * 20, 0) + 1
    lines = ["command: python -m pfmodel.report --maximum %d" % args.maximum,
             "constants: " + constants,
             "events: %d, slowest engine max %d, mean %.1f, budget %d, over budget %d"
             % (len(slowest), worst, sum(slowest) / len(slowest), ec.CYCLE_BUDGET, over),
             "histogram of the slowest engine (20-cycle bins):"]
    lines += ["  %3d-%3d %d" % (b, b + 19, histogram[b]) for b in sorted(histogram)]
    lines += ["per event:"] + ["  %d %d" % (i, c) for i, c in enumerate(slowest)]
    with open(os.path.join(args.out, "cycles.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say("  slowest engine over all events: %d cycles (budget %d), %d events over budget"
        % (worst, ec.CYCLE_BUDGET, over))
    if over:
        failures.append("%d maximum-occupancy events exceed %d cycles" % (over, ec.CYCLE_BUDGET))

    lines = ["command: python -m pfmodel.report --maximum %d --overlap %d"
             % (args.maximum, args.overlap),
             "core objects compared: %d, mismatches: %d" % (checked, len(mismatches))]
    lines += ["  " + " ".join(str(x) for x in m) for m in mismatches[:50]]
    with open(os.path.join(args.out, "regional.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say("  regional against whole-event linking: %d core objects, %d mismatches (overlap %d)"
        % (checked, len(mismatches), args.overlap))
    if mismatches or not checked:
        failures.append("regional linking differs from whole-event linking in %d places"
                        % len(mismatches))

    if args.outcomes:
        say("copy outcomes of the committed cases")
        names, rows = outcome_tally(say)
        lines = ["command: python -m pfmodel.report --outcomes",
                 "case events " + " ".join(names) + " missing damaged_kept"]
        for name, events, counts, kept in rows:
            lines.append("%s %d %s %d %d" % (name, events, " ".join(str(counts[n]) for n in names),
                                             kept["missing"], kept["damaged"]))
        with open(os.path.join(args.out, "outcomes.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines[1:]:
            say("  " + line)
        if not rows:
            failures.append("no case was run for the outcome count")

    say("reports written to %s in %.0f s" % (args.out, time.time() - started))
    for failure in failures:
        say("FAIL: " + failure)
    if not failures:
        say("PASS: residuals, cycle budget and regional linking")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
