#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_pins.py  Pin openings in the abstract's layer obstructions
# ------------------------------------------------------------------

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif words and words[0] == "PITCH" and layer is not None and layer not in pitches:
                pitches[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return pitches


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def subtract(outer, holes):
    """Rectangles that cover outer less the holes, merged along x then y."""
    xs = sorted({outer[0], outer[2]} | {x for hole in holes for x in (hole[0], hole[2])})
    ys = sorted({outer[1], outer[3]} | {y for hole in holes for y in (hole[1], hole[3])})
    rows = []
    for bottom, top in zip(ys, ys[1:]):
        spans = []
        for left, right in zip(xs, xs[1:]):
            inside = any(h[0] <= left and right <= h[2] and h[1] <= bottom and top <= h[3] for h in holes)
            if inside:
                continue
            if spans and spans[-1][1] == left:
                spans[-1][1] = right
            else:
                spans.append([left, right])
        rows.append((bottom, top, [tuple(span) for span in spans]))

    # Rows with the same spans are joined into one rectangle each.
    rectangles = []
    open_spans = {}
    for bottom, top, spans in rows:
        following = {span: open_spans.pop(span, bottom) for span in spans}
        for span, start in open_spans.items():
            rectangles.append((span[0], start, span[1], bottom))
        open_spans = following
        last_top = top
    for span, start in open_spans.items():
        rectangles.append((span[0], start, span[1], last_top))
    return sorted(rectangles, key=lambda r: (r[1], r[0]))


def main():
    parser = argparse.ArgumentParser(description="Open each pin of an abstract LEF in its layer's obstruction")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layer pitches")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pitches = layer_pitches(args.tech)
    lines = open(args.input).read().splitlines()

    # Pin shapes and the obstruction block
    size = None
    pin_shapes = {}
    in_pin = in_obs = False
    layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "END" and in_pin and len(words) == 2 and not in_obs:
            in_pin = False
        elif words[0] == "OBS":
            in_obs, obs_start = True, number
        elif words == ["END"] and in_obs:
            in_obs, obs_end = False, number
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_pin:
            match = RECT.match(line)
            if not match:
                print(f"abstract_pins: unparsed line {number + 1}: {line}", file=sys.stderr)
                return 1
            pin_shapes.setdefault(layer, []).append(tuple(float(v) for v in match.groups()[1:]))
    if size is None or obs_start is None or obs_end is None:
        print("abstract_pins: no SIZE or OBS in the abstract", file=sys.stderr)
        return 1
    die = (0.0, 0.0, size[0], size[1])

    # Each obstruction that covers pins of its layer leaves every pin open by one
    # track pitch on each side, so that the router at the top reaches the pin.
    mended = lines[:obs_start + 1]
    layer = None
    opened = 0
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            mended.append(line)
            continue
        match = RECT.match(line)
        if match is None:
            mended.append(line)
            continue
        rect = tuple(float(v) for v in match.groups()[1:])
        shapes = [s for s in pin_shapes.get(layer, []) if s[0] < rect[2] and rect[0] < s[2] and s[1] < rect[3] and rect[1] < s[3]]
        if not shapes:
            mended.append(line)
            continue
        if layer not in pitches:
            print(f"abstract_pins: no pitch for layer {layer}", file=sys.stderr)
            return 1
        pitch = pitches[layer]
        holes = [(round(max(die[0], s[0] - pitch), 3), round(max(die[1], s[1] - pitch), 3),
                  round(min(die[2], s[2] + pitch), 3), round(min(die[3], s[3] + pitch), 3)) for s in shapes]
        indent = match.group(1)
        for piece in subtract(rect, holes):
            mended.append(f"{indent}RECT  " + " ".join(microns(v) for v in piece) + " ;")
        opened += len(shapes)
    mended.extend(lines[obs_end:])

    with open(args.output, "w") as handle:
        handle.write("\n".join(mended) + "\n")
    print(f"abstract_pins: {opened} pin shapes opened in the obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
