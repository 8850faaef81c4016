# ==============================================================================
# wire_budget.py: top-level wires against usable tracks, cut by cut
# ==============================================================================

import argparse
import math
import sys

# ------------------------------------------------------------------------------
# Kit and macros
# ------------------------------------------------------------------------------

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4", "TopMetal1")

# Share of a layer's tracks that signals can use where standard cells stand:
# Metal2 and Metal3 carry the cells' pin access, and the router's own
# adjustment keeps a share of every layer back.
CELL_SHARE = {"Metal2": 0.5, "Metal3": 0.5, "Metal4": 0.8, "Metal5": 0.8, "TopMetal1": 0.8}
OPEN_SHARE = {"Metal2": 0.8, "Metal3": 0.8, "Metal4": 0.8, "Metal5": 0.8, "TopMetal1": 0.8}

SRAM_W, SRAM_H = 784.48, 118.78
SRAM_STRIPES = 4                      # Metal5 supply stripes over each SRAM
STRIPE_W = 3.0
STRAP_W = 2.2                         # TopMetal1 supply strap
LIMIT = 0.70

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

# Widths from the ports of the units (interface datasheet).
HIT_BUS = 64 + 1                      # shared data and end beat
HIT_TILE = 2 + 1                      # valid pair and room flag, each tile
TRK_LINK = 64 + 3                     # data, valid, last, ready
CST_LINK = 128 + 1 + 8 + 1            # data, valid, address, request
CST_HIGH = 64                         # data of a tile's high SRAM
LOAD_BUS = 1 + 8 + 1 + 1 + 32         # write, word, SRAM, half, write data
LOAD_STORE = 1 + 1 + 32               # request, acknowledge, read data
REQUEST = 1 + 1 + 16 + 32 + 1 + 32    # handshake request and response words
SETTINGS = 4 + 32                     # layer minimum and chi-square cut
STATUS = 2                            # ready and idle, each tile
EVENTS = 64 + 2                       # event counts, done flags
TEST = 2 + 2                          # scan enable and mode, clock, reset


def budget(args):
    m, s, b, r, c, h = args.margin, args.strip, args.band, args.row_channel, args.channel, args.halo
    tile_w, tile_h = args.tile_width, args.tile_height
    strap_pitch = args.strap_pitch

    def tracks(layer, length, share):
        return math.floor(length / PITCH[layer] * share[layer])

    def top_metal(length):
        straps = 2 * math.ceil(length / strap_pitch)
        return max(0, math.floor(length / PITCH["TopMetal1"] * OPEN_SHARE["TopMetal1"]) - straps * math.ceil((STRAP_W + 1.64) / PITCH["TopMetal1"]))

    def over_sram(length):
        # Metal5 over a macro less its supply stripes
        return math.floor((length - SRAM_STRIPES * (STRIPE_W + 2 * 0.21)) / PITCH["Metal5"] * OPEN_SHARE["Metal5"])

    cuts = []

    # East-west: band and strip at each tile boundary. The hit bus and the
    # loader bus are nets that reach every tile or store, so each of their bits
    # crosses every boundary between its first and last load. The feeder, the
    # loader and the control registers stand in the band between tiles 1 and
    # 2, the AHB slave and the handshake in the strip beside the south pins
    # there, and the merger in the field east of the rows, under the
    # keep-out, so the event counts cross the band at tiles 2 and 3. Store 3
    # lies in row C above tiles 1 and 2, so the loader bus ends west of tile
    # 3. The settings leave the band by the channel between tiles 1 and 2 and
    # run along the strip to each tile's south pins. A band cut also counts
    # Metal5 over row A less its supply stripes, which the global route uses
    # for east-west links (row A's slots span every tile boundary).
    for boundary in range(3):
        west_tiles = boundary + 1
        east_tiles = 3 - boundary
        near = min(west_tiles, east_tiles)
        links = {
            "hit bus": HIT_BUS + HIT_TILE * near,
            "track links": TRK_LINK * west_tiles,
            "loader": LOAD_BUS + LOAD_STORE * near if boundary < 2 else 0,
            "event counts": EVENTS if boundary == 2 else 0,
        }
        layers = {layer: tracks(layer, b, CELL_SHARE) for layer in HORIZONTAL}
        layers["Metal5"] += over_sram(SRAM_H)
        cuts.append((f"band, tiles {boundary} and {boundary + 1}", "east-west", links, layers))

        links = {
            "settings and status": SETTINGS + STATUS * near,
            "test": TEST,
        }
        layers = {layer: tracks(layer, s, CELL_SHARE) for layer in HORIZONTAL}
        cuts.append((f"strip, tiles {boundary} and {boundary + 1}", "east-west", links, layers))

    # North-south: the tile row, over each tile on TopMetal1 and in each plain
    # channel on Metal2 and Metal4.
    links = {"handshake to loader": REQUEST, "settings and status": SETTINGS + 4 * STATUS, "test": TEST}
    layers = {"Metal2": tracks("Metal2", c, OPEN_SHARE), "Metal4": tracks("Metal4", c, OPEN_SHARE),
              "TopMetal1": top_metal(c + tile_w)}
    cuts.append(("tile row, channel 1 to 2 and tile 2", "north-south", links, layers))
    for channel in (0, 2):
        links = {"test": TEST}
        layers = {"Metal2": tracks("Metal2", c, OPEN_SHARE), "Metal4": tracks("Metal4", c, OPEN_SHARE),
                  "TopMetal1": top_metal(c + tile_w)}
        cuts.append((f"tile row, channel {channel} to {channel + 1}", "north-south", links, layers))

    # North-south: each SRAM slot of rows A and B. Slot k stands over tile
    # k's data pins, so a tile's high SRAM data crosses row A over its own
    # slot, and the loader reaches rows B and C.
    gap = tile_w + c - SRAM_W
    for row, crossing in (("A", CST_HIGH + LOAD_BUS + LOAD_STORE), ("B", 0)):
        for slot in range(3):
            links = {"high SRAM data": CST_HIGH if row == "A" else 0,
                     "loader": (LOAD_BUS + LOAD_STORE) if row == "A" else (LOAD_BUS + LOAD_STORE if slot == 1 else 0)}
            layers = {"Metal2": tracks("Metal2", gap, CELL_SHARE), "Metal4": tracks("Metal4", gap, CELL_SHARE),
                      "TopMetal1": top_metal(SRAM_W + gap)}
            cuts.append((f"row {row}, slot {slot}", "north-south", links, layers))

    # East-west: row C's channel carries tile 3's constants to the field, with
    # Metal5 over row B beside it.
    links = {"tile 3 constants": CST_LINK}
    layers = {"Metal3": tracks("Metal3", r, CELL_SHARE), "Metal5": tracks("Metal5", r, CELL_SHARE) + over_sram(SRAM_H)}
    cuts.append(("row C channel, east of slot 2", "east-west", links, layers))
    links = {"row B pin registers": 0}
    layers = {"Metal3": tracks("Metal3", r, CELL_SHARE), "Metal5": tracks("Metal5", r, CELL_SHARE) + over_sram(SRAM_H)}
    cuts.append(("row B channel", "east-west", links, layers))

    # North-south: the field east of the rows, down to tile 3's pins in MY,
    # and the merger's track pins on the east edge.
    field = args.field_width
    links = {"tile 3 constants": CST_LINK, "loader to store 3": LOAD_BUS + LOAD_STORE}
    layers = {layer: tracks(layer, field, CELL_SHARE) for layer in VERTICAL if layer != "TopMetal1"}
    layers["TopMetal1"] = top_metal(field)
    cuts.append(("field east of the rows", "north-south", links, layers))

    return cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-width", type=float, required=True)
    parser.add_argument("--tile-height", type=float, required=True)
    parser.add_argument("--margin", type=float, default=10.08)
    parser.add_argument("--strip", type=float, default=52.92)
    parser.add_argument("--band", type=float, default=151.2)
    parser.add_argument("--row-channel", type=float, default=45.0)
    parser.add_argument("--channel", type=float, default=29.76)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--strap-pitch", type=float, default=151.2)
    parser.add_argument("--field-width", type=float, default=300.0)
    args = parser.parse_args()

    worst = 0.0
    print(f"{'Cut':44}  {'Dir':11}  {'Wires':>5}  {'Usable':>6}  {'Use':>5}  Layers and links")
    for name, direction, links, layers in budget(args):
        wires = sum(links.values())
        usable = sum(layers.values())
        use = wires / usable if usable else math.inf
        worst = max(worst, use)
        layer_text = ", ".join(f"{layer} {count}" for layer, count in layers.items())
        link_text = ", ".join(f"{link} {count}" for link, count in links.items() if count)
        print(f"{name:44}  {direction:11}  {wires:5d}  {usable:6d}  {100 * use:4.0f}%  {layer_text}; {link_text}")
    print(f"worst cut {100 * worst:.0f}% of usable tracks, limit {100 * LIMIT:.0f}%")
    return 0 if worst <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
