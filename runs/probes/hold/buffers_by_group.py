"""Hold buffers per endpoint class, and those in front of the last register of a delay line."""
import collections
import re
import sys

delays = {"u_forward_fft": {2: 16, 3: 8, 4: 4, 5: 2, 6: 1}, "u_inverse_fft": {1: 1, 2: 2, 3: 4, 4: 8, 5: 16}}


def last_register(pin):
    match = re.match(r"(u_\w+_fft)\.u_stage(\d)\.g_flops\.line\\?\[(\d+)\\?\]", pin)
    return bool(match) and int(match.group(3)) == delays[match.group(1)][int(match.group(2))] - 1


for folder in sys.argv[1:]:
    single = collections.Counter()
    endpoints = collections.defaultdict(set)
    last = 0
    with open(f"{folder}/hold_buffers.tsv") as handle:
        next(handle)
        for line in handle:
            name, _, text = line.rstrip("\n").partition("\t")
            found = [item.rsplit(":", 1) for item in text.split()]
            kinds = {kind for _, kind in found}
            for pin, kind in found:
                endpoints[kind].add(pin)
            if len(kinds) == 1:
                single[kinds.pop()] += 1
            if any(last_register(pin) for pin, _ in found):
                last += 1
    print(folder)
    for kind in sorted(endpoints):
        print(f"  {kind:12s} endpoints reached {len(endpoints[kind]):5d}, buffers feeding this class only {single[kind]:5d}")
    print(f"  buffers feeding the last register of a delay line: {last}")
