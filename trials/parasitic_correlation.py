"""Compares the wire capacitance of a net sample from two files written by
trials/parasitic_correlation.tcl: the global route's estimate and the
extraction. Prints the number of nets in both, the ratio of the sums, and
the median and quartiles of the per-net ratio (extraction over estimate)
for nets whose estimate is at least 1 fF, by estimate size.

    python3 trials/parasitic_correlation.py grt.txt ext.txt
"""
import statistics
import sys


def read(path):
    caps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rsplit(None, 1)
            if len(fields) != 2:
                sys.exit(f"parasitic_correlation: {path}:{number}: unread line")
            caps[fields[0]] = float(fields[1])
    if not caps:
        sys.exit(f"parasitic_correlation: {path} holds no net")
    return caps


estimate = read(sys.argv[1])
extracted = read(sys.argv[2])
common = sorted(set(estimate) & set(extracted))
if not common:
    sys.exit("parasitic_correlation: no net in both files")
print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
total_est = sum(estimate[n] for n in common)
total_ext = sum(extracted[n] for n in common)
print(f"wire capacitance: estimate {total_est:.1f} fF, extraction {total_ext:.1f} fF, ratio {total_ext / total_est:.3f}")
bins = [(1, 5), (5, 20), (20, 1e9)]
for low, high in bins:
    ratios = [extracted[n] / estimate[n] for n in common if low <= estimate[n] < high]
    if len(ratios) < 4:
        print(f"estimate {low} to {high} fF: {len(ratios)} nets, too few")
        continue
    q1, q2, q3 = statistics.quantiles(ratios, n=4)
    print(f"estimate {low} to {high:g} fF: {len(ratios)} nets, ratio median {q2:.3f}, quartiles {q1:.3f} to {q3:.3f}")
