# ============================================================================
# port_clocks_projection.py
# Probe run port_clocks_projection: the own check port_clocks projected onto
# a partition clock edit. It reads the check's table of one flat-timing run
# (OWN_RUN/flat_timing/func_CORNER/port_clocks.rpt, one line a register of
# either level) and the clock ECO stage's table of the partition's port
# registers (reports/7_1_clock_port_arrivals.rpt, each register's arrival
# before and after the edit at SS and FF, in the partition alone). Each
# partition register of the flat table moves by its own change; the top's
# registers stay. It prints, for each corner, the mean, the latest and the
# earliest register and the furthest one's distance from the mean, against
# the check's limit of 5% of the period.
#
#   python3 runs/probes/port_clocks_projection.py build/own_checks_final2 \
#       build/sfb_partition/reports/7_1_clock_port_arrivals.rpt
# ============================================================================

import re
import sys

PERIOD_PS = 943.0


def stage_changes(path):
    """Each port register's change in clock arrival, by corner"""
    changes = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit("projection: unparsed line in %s: %s" % (path, line.rstrip()))
            name = fields[0]
            ss_before, ss_after, ff_before, ff_after = map(float, fields[1:])
            changes[name] = {"SS": ss_after - ss_before, "FF": ff_after - ff_before}
    if not changes:
        raise SystemExit("projection: no register in %s" % path)
    return changes


def project(own_run, corner, changes):
    path = "%s/flat_timing/func_%s/port_clocks.rpt" % (own_run, corner)
    arrivals = {}
    missing = 0
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit("projection: unparsed line in %s: %s" % (path, line.rstrip()))
            value = float(fields[1])
            name = fields[2]
            match = re.match(r"u_partition_\d+/(.*)", name)
            if match:
                if match.group(1) in changes:
                    value += changes[match.group(1)][corner]
                else:
                    missing += 1
            # A register behind ports of both levels stands in the table twice.
            arrivals[name] = value
    if missing:
        raise SystemExit("projection: %d partition registers of %s have no change in the stage's table" % (missing, path))
    mean = sum(arrivals.values()) / len(arrivals)
    latest = max(arrivals, key=arrivals.get)
    earliest = min(arrivals, key=arrivals.get)
    furthest = max(arrivals[latest] - mean, mean - arrivals[earliest])
    print("%s: %d registers, mean %.1f ps, latest %.1f ps (%s), earliest %.1f ps (%s), "
          "furthest %.1f ps from the mean (limit %.1f)"
          % (corner, len(arrivals), mean, arrivals[latest], latest, arrivals[earliest], earliest,
             furthest, max(0.05 * PERIOD_PS, 30.0)))


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__ or "usage: port_clocks_projection.py OWN_RUN STAGE_TABLE")
    changes = stage_changes(sys.argv[2])
    for corner in ("SS", "FF"):
        project(sys.argv[1], corner, changes)


main()
