import re
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "drr_pkg.sv"

_LOCALPARAM = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
_SIZED = re.compile(r"\d+'([hdb])([0-9a-fA-F_]+)")


def _literal(match):
    base = {"h": 16, "d": 10, "b": 2}[match.group(1)]
    return str(int(match.group(2).replace("_", ""), base))


def read_package(path=PACKAGE):
    values = {}
    for name, expression in _LOCALPARAM.findall(path.read_text()):
        values[name] = eval(_SIZED.sub(_literal, expression), {}, dict(values))
    return values


globals().update(read_package())

NUM_SLABS = 8                           # planned instance count, 6 to 8 accepted
SUM_MAX = (1 << SUM_BITS) - 1
COLUMNS = 1 << (2 * COLUMN_BITS)
VOXEL_MASK = (1 << VOXEL_BITS) - 1
KIND_LSB = 252
