"""Bit-accurate model of nsb_cordic, the shared pipelined CORDIC."""

WIDTH = 28
ANGLE_WIDTH = 18
ITERATIONS = 12
LATENCY = 12

# atan(2^-i) in units of 2^-18 turn
ATAN = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20]

# round(2^16 / K), K the gain of twelve micro-rotations
GAIN_COMPENSATION = 39797

VECTOR = 0
FOLLOW = 1
ROTATE = 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class Cordic:
    """Operations in issue order.

    A vectoring operation of set s records its pre-rotation, its bypass and
    its twelve micro-rotation directions; a follow operation of set s
    repeats them on its own operands.
    """

    def __init__(self):
        self.sets = [(False, False, [False] * ITERATIONS) for _ in range(2)]

    def run(self, mode, x, y, z=0, set_index=0):
        x = wrap(x, WIDTH)
        y = wrap(y, WIDTH)
        z = wrap(z, ANGLE_WIDTH)

        # pre-rotation and bypass
        if mode == VECTOR:
            turn = x < 0
            bypass = y == 0
        elif mode == FOLLOW:
            turn, bypass, directions = self.sets[set_index]
        else:
            turn = z >= (1 << (ANGLE_WIDTH - 2)) or z < -(1 << (ANGLE_WIDTH - 2))
            bypass = False
        if turn:
            x = wrap(-x, WIDTH)
            y = wrap(-y, WIDTH)
            z = wrap(z + (1 << (ANGLE_WIDTH - 1)), ANGLE_WIDTH)
        if mode == VECTOR:
            directions = []

        # micro-rotations
        for i in range(ITERATIONS):
            if mode == VECTOR:
                clockwise = y >= 0
                directions.append(clockwise)
            elif mode == FOLLOW:
                clockwise = directions[i]
            else:
                clockwise = z < 0
            if bypass:
                dx = 0
                dy = 0
                dz = 0
            else:
                dx = y >> i
                dy = x >> i
                dz = ATAN[i]
            if clockwise:
                x, y, z = x + dx, y - dy, z + dz
            else:
                x, y, z = x - dx, y + dy, z - dz
            x = wrap(x, WIDTH)
            y = wrap(y, WIDTH)
            z = wrap(z, ANGLE_WIDTH)

        if mode == VECTOR:
            self.sets[set_index] = (turn, bypass, directions)

        # gain compensation
        if not bypass:
            x = wrap((x * GAIN_COMPENSATION + (1 << 15)) >> 16, WIDTH)
            y = wrap((y * GAIN_COMPENSATION + (1 << 15)) >> 16, WIDTH)
        return x, y, z
