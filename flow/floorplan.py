# ============================================================================
# floorplan.py: outline, macro slots and pin order for lmx and lmx_q1k
# ============================================================================
# Usage: floorplan.py FACTS.json PLAN.tcl PINS.tcl
# FACTS.json (from floorplan.tcl) names the design, its macros' sizes and its
# ports. Both designs keep the one data flow: three bands of macro pairs
# facing their channels, the west strip of input registers, the spine with
# the scheduler beside the two-port pair, the east strip with the head, and
# the north strip under the register file's pins. Their figures differ
# (PLANS).

import json
import math
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# lmx: the outline is frozen at RTL freeze. CELL_AREA is the routed cell area
# of the first full pass at that point (the sign-off's cell_area_um2: cells
# with the clock tree and the repair buffers, no fill), so later netlists of
# the same RTL keep the same core.
CELL_AREA     = 705558.0  # um2, routed cells at RTL freeze
UTILIZATION   = 0.53      # routed cells and macros over the core
ASPECT        = 1.4       # width over height
CORE_MARGIN   = 10.0      # die edge to core edge, room for pin access

# Strips, channels and gaps of each design, in um:
# - core: None to size the core from CELL_AREA, UTILIZATION and ASPECT, or
#   the frozen core's width and height;
# - west_strip: input registers of video and audio;
# - spine: scheduler, and the wires around the macros' ends;
# - channel: between the two macros of a single-port pair;
# - channel_dual: two-port pair, three streams' channel logic;
# - south_margin: no pins there, only routing and the grid;
# - band_gap: between bands, where no macro pins face; carries the wires
#   that pass the macros' backs.
# The east and north strips take what is left, and must keep east_min and
# north_min.
#
# lmx_q1k (LMX architecture plan, section 14): the core is frozen on the site
# and row grid at 5,420 sites by 491 rows, so that the die stays under the
# locked 4,925,000 um2. Its 512-word macros take 1,205 um of the core's
# 1,856 um height, so the single-port channels narrow to 130 um, the
# two-port channel to 196 um and the band gaps to 16 um, which leaves the
# north strip its 150 um; the core's extra
# width of about 400 um over the base's strips goes to the spine and the
# east strip, the two crowded parts of the base's global route.
PLANS = {
    "lmx": {
        "core": None, "west_strip": 100.0, "spine": 270.0, "channel": 150.0, "channel_dual": 200.0,
        "south_margin": 20.0, "band_gap": 60.0, "east_min": 250.0, "north_min": 150.0, "dual_align": "east",
    },
    "lmx_q1k": {
        "core": (2601.60, 1855.98), "west_strip": 100.0, "spine": 470.0, "channel": 130.0, "channel_dual": 196.0,
        "south_margin": 12.0, "band_gap": 16.0, "east_min": 250.0, "north_min": 150.0, "dual_align": "centre",
    },
}
SITE_WIDTH    = 0.48
ROW_HEIGHT    = 3.78
TRACK_X       = 0.48      # vertical layers (Metal2, Metal4)
TRACK_Y       = 0.42      # horizontal layers (Metal3, Metal5)

# ----------------------------------------------------------------------------
# Bands, north to south: (west pair, east pair)
# ----------------------------------------------------------------------------
BANDS = [
    ("vid0", "eth"),
    ("vid1", "tp"),
    ("vid2", "vid3"),
]

# Streams whose pins sit on the west edge at each band
WEST_PINS_BY_BAND = [
    ["vid0"],
    ["vid1", "aud0", "aud1"],
    ["vid2", "vid3"],
]


def snap(value, step):
    return round(round(value / step) * step, 3)


def bus_order(ports, prefix):
    order = ["tvalid", "tlast", "tuser", "tkeep", "tdata", "tready"]
    picked = [p for p in ports if p["name"].startswith(prefix + "_")]

    def key(port):
        base, index = split_name(port["name"])
        field = base[len(prefix) + 1:]
        return (order.index(field) if field in order else len(order), index)

    return sorted(picked, key=key)


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


def spread(count, low, high, step):
    if count == 0:
        return []
    pitch = (high - low) / count
    positions = []
    for i in range(count):
        positions.append(snap(low + pitch * (i + 0.5), step))
    for a, b in zip(positions, positions[1:]):
        if b - a < 2 * step:
            raise SystemExit("floorplan.py: pins too dense between %.1f and %.1f" % (low, high))
    return positions


def core_size(single, dual):
    """lmx's core width and height on the site and row grid."""
    macro_area = 10 * single["width"] * single["height"] + 2 * dual["width"] * dual["height"]
    core_area = (CELL_AREA + macro_area) / UTILIZATION
    core_width = math.sqrt(core_area * ASPECT)
    core_height = core_width / ASPECT
    return snap(core_width, SITE_WIDTH), snap(core_height, ROW_HEIGHT)


def main():
    facts = json.load(open(sys.argv[1]))
    out = open(sys.argv[2], "w")
    pins = open(sys.argv[3], "w")

    single = facts["macros"]["single_port"]
    dual = facts["macros"]["two_port"]
    if facts.get("design") not in PLANS:
        raise SystemExit("floorplan.py: no plan for design %s" % facts.get("design"))
    plan = PLANS[facts["design"]]
    west_strip = plan["west_strip"]
    spine = plan["spine"]
    channel_single = plan["channel"]
    channel_dual = plan["channel_dual"]
    south_margin = plan["south_margin"]
    band_gap = plan["band_gap"]

    # Core from the frozen area and aspect ratio, or as frozen on the grid,
    # then the strips across it
    if plan["core"] is None:
        core_width, core_height = core_size(single, dual)
    else:
        core_width, core_height = plan["core"]
        if snap(core_width, SITE_WIDTH) != core_width or snap(core_height, ROW_HEIGHT) != core_height:
            raise SystemExit("floorplan.py: core %.2f by %.2f um is off the site and row grid" % plan["core"])
    east_strip = core_width - west_strip - 2 * single["width"] - spine
    if east_strip < plan["east_min"]:
        raise SystemExit("floorplan.py: east strip %.1f um is too small" % east_strip)

    pair_single = 2 * single["height"] + channel_single
    pair_dual = 2 * dual["height"] + channel_dual
    band_heights = [pair_single, max(pair_single, pair_dual), pair_single]
    north_strip = core_height - south_margin - sum(band_heights) - 2 * band_gap
    if north_strip < plan["north_min"]:
        raise SystemExit("floorplan.py: north strip %.1f um is too small" % north_strip)

    core_x0 = snap(CORE_MARGIN, SITE_WIDTH)
    core_y0 = snap(CORE_MARGIN, ROW_HEIGHT)
    die_width = snap(core_x0 + core_width + CORE_MARGIN, TRACK_X)
    die_height = snap(core_y0 + core_height + CORE_MARGIN, TRACK_Y)

    out.write("# plan from %s\n" % sys.argv[1])
    out.write("set plan_die  {0 0 %.3f %.3f}\n" % (die_width, die_height))
    out.write("set plan_core {%.3f %.3f %.3f %.3f}\n"
              % (core_x0, core_y0, core_x0 + core_width, core_y0 + core_height))
    out.write("set plan_north_strip %.1f\n" % north_strip)
    out.write("set plan_east_strip  %.1f\n" % east_strip)

    # Macro slots: the channel of each band sits at the band's centre line
    west_x = core_x0 + snap(west_strip, SITE_WIDTH)
    east_x = west_x + snap(single["width"] + spine, SITE_WIDTH)
    band_top = core_y0 + core_height - north_strip
    dual_offset = snap(single["width"] - dual["width"], SITE_WIDTH) * {"east": 1.0, "centre": 0.5, "west": 0.0}[plan["dual_align"]]
    dual_offset = snap(dual_offset, SITE_WIDTH)
    for band, (west, east) in enumerate(BANDS):
        height = band_heights[band]
        centre = band_top - height / 2
        out.write("set plan_band(%d) {%.3f %.3f}\n" % (band, band_top - height, band_top))
        for stream, x in ((west, west_x), (east, east_x)):
            size = dual if stream == "tp" else single
            channel = channel_dual if stream == "tp" else channel_single
            # The shorter two-port pair keeps one edge of the east column
            # (dual_align); the other edge's width goes to the spine or to
            # the channel's mouth at the east strip
            if stream == "tp":
                x += dual_offset
            # Lower edges on the row grid
            upper_y = core_y0 + snap(centre + channel / 2 - core_y0, ROW_HEIGHT)
            lower_y = core_y0 + snap(centre - channel / 2 - size["height"] - core_y0, ROW_HEIGHT)
            out.write("set plan_slot(%s,upper) {%.3f %.3f R0}\n" % (stream, x, upper_y))
            out.write("set plan_slot(%s,lower) {%.3f %.3f MX}\n" % (stream, x, lower_y))
            out.write("set plan_channel(%s) {%.3f %.3f %.3f %.3f}\n"
                      % (stream, x, lower_y + size["height"], x + size["width"], upper_y))
        band_top -= height + band_gap
    out.write("set plan_spine {%.3f %.3f}\n" % (west_x + single["width"], east_x))
    out.write("set plan_tp_x %.3f\n" % (east_x + dual_offset))
    out.write("set plan_east_x %.3f\n" % (east_x + single["width"]))

    # Pins
    ports = facts["ports"]
    placed = set()
    die_top = die_height
    pin_depth = 1.0
    pin_width = 0.3

    def emit(port, layer, x, y, width, height):
        pins.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f}\n"
                  % (port["name"], layer, x, y, width, height))
        placed.add(port["name"])

    # West edge, Metal3, each band's streams spread over the band's height
    band_top = core_y0 + core_height - north_strip
    for band, streams in enumerate(WEST_PINS_BY_BAND):
        height = band_heights[band]
        band_ports = []
        for stream in streams:
            band_ports += bus_order(ports, stream)
        # North to south, so the first port of the band is its highest pin
        for port, y in zip(band_ports, reversed(spread(len(band_ports), band_top - height, band_top, TRACK_Y))):
            emit(port, "Metal3", pin_depth / 2, y, pin_depth, pin_width)
        band_top -= height + band_gap

    # North edge, Metal4: ctl at the west end, AXI4-Lite, clocks and test at the centre, eth at the east end
    def by_prefix(prefixes):
        picked = [p for p in ports if any(p["name"] == q or p["name"].startswith(q) for q in prefixes)]
        return sorted(picked, key=lambda p: (next(i for i, q in enumerate(prefixes)
                                                  if p["name"] == q or p["name"].startswith(q)),
                                             split_name(p["name"])[1]))

    north_y = die_top - pin_depth / 2
    ctl = bus_order(ports, "ctl")
    axil = by_prefix(["s_axil_aw", "s_axil_w", "s_axil_b", "s_axil_ar", "s_axil_r"])
    centre = by_prefix(["scan_in", "rst_n", "test_mode", "clk", "aclk", "scan_en", "scan_out"])
    eth = bus_order(ports, "eth")
    west_end = core_x0
    mid = core_x0 + core_width / 2
    east_end = core_x0 + core_width
    for group, low, high in ((ctl, west_end, west_end + west_strip + 200.0),
                             (axil, west_end + west_strip + 250.0, mid - 150.0),
                             (centre, mid - 60.0, mid + 60.0),
                             (eth, east_end - east_strip - single["width"] / 2, east_end)):
        for port, x in zip(group, spread(len(group), low, high, TRACK_X)):
            emit(port, "Metal4", x, north_y, pin_width, pin_depth)

    # East edge, Metal3: link and phy_ready on the middle third, credits on the lower third
    east_x_pin = die_width - pin_depth / 2
    third = core_height / 3
    link = by_prefix(["link_valid", "link_data", "phy_ready"])
    credits = by_prefix(["crd_inc"])
    for group, low, high in ((link, core_y0 + third, core_y0 + 2 * third),
                             (credits, core_y0 + 0.5 * third, core_y0 + third - 20.0)):
        for port, y in zip(group, reversed(spread(len(group), low, high, TRACK_Y))):
            emit(port, "Metal3", east_x_pin, y, pin_depth, pin_width)

    missing = [p["name"] for p in ports if p["name"] not in placed]
    if missing:
        raise SystemExit("floorplan.py: ports without a place: %s" % " ".join(missing[:10]))
    out.close()
    pins.close()


if __name__ == "__main__":
    main()
