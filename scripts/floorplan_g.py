"""Macro rows of revision G, for the released floorplan scripts"""

import check_floorplan as released

PATTERN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
RELEASED_ROWS = released.MACRO_ROWS
RELEASED_FLUSH = released.FLUSH

# Rows of revision G: revision F's north and middle rows, and PAT alone in the south row
MACRO_ROWS = {
    "north": released.MACRO_ROWS["north"],
    "middle": released.MACRO_ROWS["middle"],
    "south": ("FS", [("u_pat", PATTERN)]),
}
FLUSH = {wrapper: edge for wrapper, edge in released.FLUSH.items() if wrapper in
         {name for _, members in MACRO_ROWS.values() for name, _ in members}}
PLACES = ("released", "west")


def masters():
    """Every macro master of revision G"""
    return sorted({master for _, members in MACRO_ROWS.values() for _, master in members})


def use_rows(place=None):
    """Put revision G's rows into the released scripts, PAT flush west for that place"""
    if place is not None and place not in PLACES:
        raise released.InputError(f"G_PAT_PLACE is '{place}', not one of {', '.join(PLACES)}")
    released.MACRO_ROWS = MACRO_ROWS
    released.FLUSH = dict(FLUSH, u_pat="west") if place == "west" else dict(FLUSH)
