import math

# ASSUMED PACKAGE
# An 88-lead QFN is assumed until the package drawing is chosen. Lengths are in um from the
# body's centre, where the die is mounted north side up.
BODY = 10000.0
PITCH = 400.0
LEADS_PER_SIDE = 22
LEAD_LENGTH = 400.0
LEAD_WIDTH = 200.0
BOND_INSET = 100.0  # bond point, measured inward from the lead's inner end
PINS = 4 * LEADS_PER_SIDE

BOND_REACH = BODY / 2 - LEAD_LENGTH + BOND_INSET
LEAD_MIDDLE = BODY / 2 - LEAD_LENGTH / 2

# PIN NUMBERING
# Pin 1 is the top lead of the west side, and the pins run counter-clockwise seen from the top.
# Pad positions count from the south on the west and east sides and from the west on the north
# and south sides, so the west and north sides number against their positions.
FIRST_PIN = {"west": 1, "south": 23, "east": 45, "north": 67}


def pin_number(side, position):
    if side in ("west", "north"):
        return FIRST_PIN[side] + LEADS_PER_SIDE - 1 - position
    return FIRST_PIN[side] + position


def pin_side(pin):
    if not 1 <= pin <= PINS:
        raise ValueError(f"pin {pin} is not on an {PINS}-lead package")
    for side in ("north", "east", "south", "west"):
        if pin >= FIRST_PIN[side]:
            return side, pin - FIRST_PIN[side]


def pin_point(pin, reach=BOND_REACH):
    """Point on the centre line of a pin's lead, at a distance reach from the body's centre line."""
    side, index = pin_side(pin)
    along = (index - (LEADS_PER_SIDE - 1) / 2) * PITCH
    if side == "west":
        return -reach, -along
    if side == "south":
        return along, -reach
    if side == "east":
        return reach, along
    return -along, reach


def lead_box(pin):
    x, y = pin_point(pin, LEAD_MIDDLE)
    side = pin_side(pin)[0]
    if side in ("west", "east"):
        return x - LEAD_LENGTH / 2, y - LEAD_WIDTH / 2, x + LEAD_LENGTH / 2, y + LEAD_WIDTH / 2
    return x - LEAD_WIDTH / 2, y - LEAD_LENGTH / 2, x + LEAD_WIDTH / 2, y + LEAD_LENGTH / 2


def wire_length(pin, x, y):
    """Straight wire from a bond pad at (x, y), package coordinates, to the pin's bond point."""
    px, py = pin_point(pin)
    return math.hypot(px - x, py - y)
