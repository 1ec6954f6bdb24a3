#!/usr/bin/env python3
"""Picture of global routing's overflow over revision G's macros"""

import sys

import floorplan_g

floorplan_g.use_rows()
import congestion_map  # noqa: E402, after the rows of revision G are in place

if __name__ == "__main__":
    sys.exit(congestion_map.main())
