"""Explain failing lines of a bench log: python3 -m model.diagnose TEST LOG

Run the bench with +verbose so that every wrong beat is printed. For each
failing mapped line this tries the line's own map, no map, the maps of other
lines and every configuration of the run, and prints those that reproduce
most of the wrong pixels.
"""

import re
import sys

from model import generate
from model.fpn_model import correct_beats, map_arrays

ERROR_LINE = re.compile(r"frame (\d+) line (\d+) beat (\d+) mode \d+:(.*)")
LANE_VALUES = re.compile(r"lane (\d) expected (\d+) got (\d+)")


def read_log(path):
    failing = {}
    with open(path) as log:
        for text in log:
            found = ERROR_LINE.search(text)
            if not found:
                continue
            key = (int(found[1]), int(found[2]))
            beat = int(found[3])
            for lane, _, actual in LANE_VALUES.findall(found[4]):
                failing.setdefault(key, {})[(beat, int(lane))] = int(actual)
    return failing


def main(argv):
    if len(argv) != 2:
        print(__doc__)
        return 2
    test, path = argv
    scenario = generate.TESTS[test]()
    configs = []
    for record in scenario.mapped_lines:
        if record["config"] not in configs:
            configs.append(record["config"])

    for key, actual in read_log(path).items():
        records = [r for r in scenario.mapped_lines if (r["frame"], r["line"]) == key]
        if not records:
            print(f"frame {key[0]} line {key[1]}: not a mapped line of the model")
            continue
        record = records[0]
        raw = record["raw"]
        used = record["used"].block.tag if record["used"] else "none"
        print(f"frame {key[0]} line {key[1]}: {len(actual)} wrong pixels, model uses map {used}")
        candidates = {"no map": (None, None)}
        for index, (dark, gain) in scenario.static_maps.items():
            candidates[f"map of line {index}"] = (dark, gain)
        for name, (dark, gain) in candidates.items():
            dark_beats = map_arrays(dark, raw.shape[0])
            gain_beats = map_arrays(gain, raw.shape[0])
            for number, config in enumerate(configs):
                output = correct_beats(raw, dark_beats, gain_beats, record["black"], config.scale)
                hits = sum(int(output[b, lane]) == value for (b, lane), value in actual.items())
                if hits > len(actual) // 2:
                    print(f"  {name} with configuration {number} ({config}) explains {hits}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
