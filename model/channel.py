import random

from lilyturf_model import encode_block

INFORMATION_MASK = (1 << 111) - 1


class StaircaseTransmitter:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.previous = [0] * 128

    def data_block(self):
        information = [self.random.getrandbits(111) for _ in range(128)]
        return self._send(information)

    def flush_block(self):
        return self._send([0] * 128)

    def _send(self, information):
        rows = encode_block(self.previous, information)
        self.previous = rows
        return rows


class Channel:
    def __init__(self, seed, flip, flipped_mark, other_mark):
        self.random = random.Random(seed)
        self.flip = flip
        self.flipped_mark = flipped_mark
        self.other_mark = other_mark

    def send(self, rows):
        received = []
        marks = []
        draw = self.random.random
        for row in rows:
            errors = 0
            marked = 0
            for column in range(128):
                if draw() < self.flip:
                    errors |= 1 << column
                    if draw() < self.flipped_mark:
                        marked |= 1 << column
                elif self.other_mark and draw() < self.other_mark:
                    marked |= 1 << column
            received.append(row ^ errors)
            marks.append(marked)
        return received, marks


def place_errors(rows, errors=(), marks=()):
    received = list(rows)
    mark_rows = [0] * 128
    for row, column in errors:
        received[row] ^= 1 << column
    for row, column in marks:
        mark_rows[row] |= 1 << column
    return received, mark_rows
