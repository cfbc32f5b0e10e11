# Number formats

import numpy as np


# rounding and limits

def round_shift(value, shift):
    """Add half, then shift right arithmetically (numpy arrays or ints)."""
    if shift <= 0:
        return value << (-shift) if shift < 0 else value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def saturate_unsigned(value, bits):
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return min(max(value, 0), high)


def wrap(value, bits):
    mask = (1 << bits) - 1
    half = 1 << (bits - 1)
    return ((value + half) & mask) - half


# packing of complex words

def pack_iq(i_value, q_value, bits=16):
    mask = (1 << bits) - 1
    return ((int(q_value) & mask) << bits) | (int(i_value) & mask)


def unpack_iq(word, bits=16):
    mask = (1 << bits) - 1
    return wrap(word & mask, bits), wrap((word >> bits) & mask, bits)


def pack_bus(samples):
    """Four 32-bit chain words into one 128-bit bus word, chain 0 in the low bits."""
    word = 0
    for chain, (i_value, q_value) in enumerate(samples):
        word |= pack_iq(i_value, q_value) << (32 * chain)
    return word


def unpack_bus(word):
    return [unpack_iq((word >> (32 * chain)) & 0xFFFFFFFF) for chain in range(4)]


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)
