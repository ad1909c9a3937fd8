# ============================================================================
# schedule.py    Transform cycle estimate from the planned schedule
# ============================================================================

WORDS = 512
GROUPS = WORDS // 2
DRAIN = 20


def ceil_div(a, b):
    return -(-a // b)


def stage_cycles(stage, butterflies):
    """Cycles of one stage, drain excluded."""
    if stage == 1:
        # Blocks of two words: 8 butterflies, 8 consecutive twiddles in two
        # table words, one read and one write on each bank.
        per_block = max(ceil_div(8, butterflies), 2)
        return GROUPS * per_block

    if stage >= 10:
        # Pairs inside one word with twiddles held in registers: 4
        # butterflies a word and one read and one write per word on its bank.
        return max(ceil_div(4 * WORDS, butterflies), WORDS)

    # Every butterfly of a cycle shares one twiddle, one table read a cycle.
    sharing = 1 << (stage - 1)
    block_groups = max(2, butterflies)
    table_words = 4 if stage == 2 else 8
    sets = GROUPS // sharing
    cycles = 0
    for _ in range(sets):
        remaining = sharing
        while remaining > 0:
            groups = min(block_groups, remaining)
            cycles += max(8 * ceil_div(groups, butterflies), table_words, 2 * groups)
            remaining -= groups
    return cycles


def transform_cycles(butterflies):
    return sum(stage_cycles(stage, butterflies) + DRAIN for stage in range(1, 13))


def transform_limit(butterflies):
    return 28000 // butterflies


if __name__ == "__main__":
    print(f"{'butterflies':>11}  {'estimate':>8}  {'limit':>6}")
    for count in range(1, 5):
        print(f"{count:>11}  {transform_cycles(count):>8}  {transform_limit(count):>6}")
