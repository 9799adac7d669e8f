# ==========================================================================
# gen_slice_case.py : cycle stimulus and expected outputs of ffu_slice
# ==========================================================================
"""Write the per-cycle pin stimulus and the expected slice outputs.

Passes and table operations are kept 40 cycles apart, as the top does, so
the model applies every operation in program order. Outputs are expected at
the slice latencies: fused 10, drained 6, register read 3.
"""

import argparse
import random

from fp_ref import add32, fused, mul32, widen

FUSED_LATENCY = 10
DRAIN_LATENCY = 6
READ_LATENCY = 3
ROUND_TRIP = 40
CHECK_FROM = 3

STIM_FIELDS = [
    ("rst", 1), ("beat_valid", 1), ("beat_num", 2), ("beat_bwd", 1),
    ("pos_index", 6), ("time_index", 6), ("action_index", 6), ("in_data", 32),
    ("tcmd_valid", 1), ("tcmd_op", 2), ("tcmd_table", 2), ("tcmd_addr", 8),
    ("reg_valid", 1), ("reg_write", 1), ("reg_index", 3), ("reg_wdata", 32),
    ("last", 1),
]


def pack(fields, values):
    word = 0
    shift = 0
    for name, width in fields:
        word |= (values.get(name, 0) & ((1 << width) - 1)) << shift
        shift += width
    return word


class SliceModel:
    def __init__(self):
        self.stim = []
        self.expect = {}
        self.gains = [0x3F800000] * 8
        self.tables = {}
        self.accumulators = {}

    # Pins
    def cycle(self, **fields):
        self.stim.append(fields)
        return len(self.stim) - 1

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def expect_at(self, cycle, port, valid, data):
        slot = self.expect.setdefault(cycle, {})
        assert port not in slot, f"two results on {port} in cycle {cycle}"
        slot[port] = (valid, data)

    # Register bus
    def write_gain(self, index, value):
        self.cycle(reg_valid=1, reg_write=1, reg_index=index, reg_wdata=value)
        self.gains[index] = value

    def read_gain(self, index, **others):
        cycle = self.cycle(reg_valid=1, reg_write=0, reg_index=index, **others)
        self.expect_at(cycle + READ_LATENCY, "reg", 1, self.gains[index])
        return cycle

    # Table commands
    def load(self, table, address, data):
        self.cycle(tcmd_valid=1, tcmd_op=0, tcmd_table=table, tcmd_addr=address, in_data=data)
        self.tables[(table, address)] = data

    def clear(self, table, address):
        self.cycle(tcmd_valid=1, tcmd_op=2, tcmd_table=table, tcmd_addr=address)
        for each in ([0, 1, 2] if table == 3 else [table]):
            self.accumulators[(each, address)] = [0, 0]

    def drain(self, table, address):
        cycle = self.cycle(tcmd_valid=1, tcmd_op=1, tcmd_table=table, tcmd_addr=address)
        lanes = self.accumulators[(table, address)]
        self.expect_at(cycle + DRAIN_LATENCY, "drain", 1, lanes[0] | (lanes[1] << 32))
        self.accumulators[(table, address)] = [0, 0]

    # Item beats
    def forward_beat(self, beat, indices, data, **others):
        cycle = self.cycle(beat_valid=1, beat_num=beat, beat_bwd=0, pos_index=indices[0],
                           time_index=indices[1], action_index=indices[2], in_data=data, **others)
        words = [self.tables[(table, (indices[table] << 2) | beat)] for table in range(3)]
        result = 0
        for lane in range(2):
            halves = [(word >> (16 * lane)) & 0xFFFF for word in words]
            embedding = (data >> (16 * lane)) & 0xFFFF
            gain = self.gains[2 * beat + lane]
            result |= fused(halves[0], halves[1], halves[2], embedding, gain) << (16 * lane)
        self.expect_at(cycle + FUSED_LATENCY, "out", 1, result)

    def backward_beat(self, beat, indices, data):
        self.cycle(beat_valid=1, beat_num=beat, beat_bwd=1, pos_index=indices[0],
                   time_index=indices[1], action_index=indices[2], in_data=data)
        for lane in range(2):
            scaled = mul32(widen((data >> (16 * lane)) & 0xFFFF), self.gains[2 * beat + lane])
            for table in range(3):
                lanes = self.accumulators[(table, (indices[table] << 2) | beat)]
                lanes[lane] = add32(lanes[lane], scaled)

    def write(self, stim_path, expect_path):
        with open(stim_path, "w") as out:
            for index, fields in enumerate(self.stim):
                values = dict(fields)
                values["last"] = 1 if index == len(self.stim) - 1 else 0
                out.write(f"{pack(STIM_FIELDS, values):032x}\n")
        with open(expect_path, "w") as out:
            for cycle in range(len(self.stim)):
                slot = self.expect.get(cycle, {})
                reg = slot.get("reg", (0, 0))
                fused_out = slot.get("out", (0, 0))
                drain = slot.get("drain", (0, 0))
                word = (1 if cycle >= CHECK_FROM else 0)
                word |= reg[0] << 1 | reg[1] << 2
                word |= fused_out[0] << 34 | fused_out[1] << 35
                word |= drain[0] << 67 | drain[1] << 68
                out.write(f"{word:036x}\n")
        late = [cycle for cycle in self.expect if cycle >= len(self.stim)]
        assert not late, "stimulus ends before the last result"


def bf16_value(rng, low=112, high=142):
    return (rng.getrandbits(1) << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def pair(rng, low=112, high=142):
    return bf16_value(rng, low, high) | (bf16_value(rng, low, high) << 16)


def build(seed):
    rng = random.Random(seed)
    model = SliceModel()

    # Reset
    for _ in range(16):
        model.cycle(rst=1)
    model.idle(4)

    # Gains written and read back
    gains = [0x3F800000, 0x3F400000, 0xBFC00000, 0x38000000,
             0x3F800001, 0x40200000, 0xBDCCCCCD, 0x447A0000]
    for index in range(8):
        model.read_gain(index)
    for index, value in enumerate(gains):
        model.write_gain(index, value)
        model.read_gain(index)
    for index in range(8):
        model.read_gain(7 - index)
    model.idle(ROUND_TRIP)

    # Clear accumulators, load tables
    for address in range(256):
        model.clear(3, address)
    for table in range(3):
        for address in range(256):
            model.load(table, address, pair(rng))
    model.idle(ROUND_TRIP)

    # Forward pass with register reads
    specials = [0x7FC1, 0x7F80, 0xFF80, 0x0001, 0x8000, 0x0000, 0x7F00, 0x0080]
    model.load(0, (7 << 2) | 1, 0x7F807F00)
    model.load(1, (7 << 2) | 1, 0xFF807F00)
    model.load(2, (7 << 2) | 1, 0x00017F00)
    model.idle(ROUND_TRIP)
    for item in range(48):
        indices = [rng.randrange(64) for _ in range(3)]
        if item % 5 == 0:
            indices = [7, 7, 7]
        for beat in range(4):
            data = pair(rng)
            if item % 7 == 3:
                data = rng.choice(specials) | (rng.choice(specials) << 16)
            others = {}
            if item % 4 == 1 and beat == 2:
                others = dict(reg_valid=1, reg_write=0, reg_index=rng.randrange(8))
                model.expect_at(len(model.stim) + READ_LATENCY, "reg", 1, model.gains[others["reg_index"]])
            model.forward_beat(beat, indices, data, **others)
    model.idle(ROUND_TRIP)

    # Backward pass, gaps as given
    def item(indices, gap=0, low=110, high=140):
        for beat in range(4):
            model.backward_beat(beat, indices, pair(rng, low, high))
        model.idle(gap)

    for _ in range(16):
        item([5, 9, 13])
    for number in range(16):
        item([20, 21, 22] if number % 2 == 0 else [23, 24, 25])
    for number in range(16):
        item([30, 31 + (number % 3 == 0), rng.randrange(64)])
    for _ in range(32):
        item([rng.randrange(4) for _ in range(3)])
    for gap in [1, 2, 3, 5, 0, 1, 0, 4, 0, 0, 2, 3]:
        item([40, 41, 42], gap)
    for _ in range(8):
        item([50, 50, 50], 0, 0, 1)
    item([51, 51, 51], 0, 200, 254)
    item([51, 51, 51], 0, 200, 254)
    model.idle(ROUND_TRIP)

    # Single-table clear of one touched word
    model.clear(1, (24 << 2) | 3)
    model.idle(ROUND_TRIP)

    # Drain every word once, then drain some again to see them cleared
    touched = sorted(key for key, lanes in model.accumulators.items() if lanes != [0, 0])
    assert len(touched) > 150
    for table, address in touched:
        model.drain(table, address)
    model.drain(0, 255)
    model.idle(20)
    for table, address in touched[:12]:
        model.drain(table, address)
    model.idle(ROUND_TRIP)
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stim", required=True)
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()
    model = build(args.seed)
    model.write(args.stim, args.expect)
    print(f"{len(model.stim)} cycles, {len(model.expect)} results")


if __name__ == "__main__":
    main()
