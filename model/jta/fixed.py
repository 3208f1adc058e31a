import numpy as np


def wrap_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def wrap_signed(value, bits):
    value = value & ((1 << bits) - 1)
    return value - (1 << bits) if value >= 1 << (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def shift_round(value, shift):
    # round half up, as an adder of 1 << (shift - 1) ahead of an arithmetic shift
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def wrap_signed_array(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def saturate_array(values, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(values, dtype=np.int64), -top - 1, top)
