from .constants import OUT_MBIST_SLAB, OUT_MBIST_SUMMARY, OUT_RESULT, OUT_STATUS

WORD_MASK = (1 << 64) - 1


def result_word(tag, scaled, steep=0):
    return OUT_RESULT << 60 | tag << 44 | steep << 32 | scaled


def status_word(code, errors, mbist_busy, render_active, brick_open, rays_in_flight, bricks, rays):
    flags = mbist_busy << 3 | render_active << 2 | brick_open << 1 | rays_in_flight
    return OUT_STATUS << 60 | code << 44 | errors << 32 | flags << 24 | (bricks & 0xFF) << 16 | (rays & 0xFFFF)


STATUS_MBIST_BUSY = 1 << 27
STATUS_RENDER_ACTIVE = 1 << 26
STATUS_BRICK_OPEN = 1 << 25
STATUS_RAYS_IN_FLIGHT = 1 << 24
STATUS_RAYS = 0xFFFF
RESULT_SUM = 0xFFFFFFFF
RESULT_STEEP = 1 << 32


def mbist_report(fail_flags):
    """Summary word, then one word per slab; fail_flags[k] holds slab k's 16 flags."""
    failing = sum(bin(flags).count("1") for flags in fail_flags)
    words = [OUT_MBIST_SUMMARY << 60 | failing << 52 | len(fail_flags) << 48]
    for k, flags in enumerate(fail_flags):
        words.append(OUT_MBIST_SLAB << 60 | k << 56 | flags)
    return words


def word_last(word, num_slabs):
    """tlast expected with each output word."""
    kind = word >> 60
    if kind == OUT_MBIST_SUMMARY:
        return 0
    if kind == OUT_MBIST_SLAB:
        return int(((word >> 56) & 0xF) == num_slabs - 1)
    return 1
