CHIPS = 1023

# G2 output taps by PRN, from Navstar GPS Space Segment/Navigation User Interfaces
# (IS-GPS-200), section 3.3.2.3
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}


def chip_bits(prn):
    """Chip bits (0 or 1) of one code period, chip 0 first."""
    first, second = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    bits = []
    for _ in range(CHIPS):
        bits.append(g1[9] ^ g2[first - 1] ^ g2[second - 1])

        # shift with feedback into stage 1
        feedback1 = g1[2] ^ g1[9]
        feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [feedback1] + g1[:9]
        g2 = [feedback2] + g2[:9]
    return bits


# tables indexed by prn - 1, as the CONTROL.prn field holds it
CODES = [chip_bits(prn) for prn in range(1, 33)]
