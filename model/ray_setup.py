from .constants import (REG_DX0, REG_DXU, REG_DXV, REG_DY0, REG_DYU, REG_DYV, REG_GRID, REG_WZ, REG_X0, REG_XU,
                        REG_XV, REG_Y0, REG_YU, REG_YV, SETUP_POS_BITS, SETUP_SLOPE_BITS)
from .slab import Ray


def grid_size(registers):
    grid = registers[REG_GRID]
    return (grid & 0xFF) + 1, ((grid >> 8) & 0xFF) + 1


def _linear(registers, start, step_u, step_v, u, v, bits):
    mask = (1 << bits) - 1
    return (registers[start] + u * registers[step_u] + v * registers[step_v]) & mask


def render_rays(registers):
    """Rays of one render in issue order: v outer, u inner, tag {v, u}."""
    nu, nv = grid_size(registers)
    wz = registers[REG_WZ] & 0xFF
    for v in range(nv):
        for u in range(nu):
            x = _linear(registers, REG_X0, REG_XU, REG_XV, u, v, SETUP_POS_BITS)
            y = _linear(registers, REG_Y0, REG_YU, REG_YV, u, v, SETUP_POS_BITS)
            dx = _linear(registers, REG_DX0, REG_DXU, REG_DXV, u, v, SETUP_SLOPE_BITS)
            dy = _linear(registers, REG_DY0, REG_DYU, REG_DYV, u, v, SETUP_SLOPE_BITS)
            yield Ray(tag=(v << 8) | u, x=x >> 8, y=y >> 8, dx=dx >> 8, dy=dy >> 8, wz=wz)
