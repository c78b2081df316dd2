#!/usr/bin/env python3
"""Self-checks of the reference model. Every check also runs on a broken input and must fail there."""

import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import copynet_model as cn  # noqa: E402
import gen_cases as gen  # noqa: E402
from copynet_model import CopyNet, SlotCore, ModelError  # noqa: E402


# header check

def hec_no_coset(header):
    return cn.hec(header) ^ 0x55


def hec_wrong_generator(header):
    crc = 0
    for byte in header:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x31) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc ^ 0x55


def check_hec(function):
    failures = []
    # idle and unassigned cell headers of ITU-T I.432
    for header, expected in (([0, 0, 0, 1], 0x52), ([0, 0, 0, 0], 0x55)):
        if function(header) != expected:
            failures.append("HEC of %s is 0x%02x, expected 0x%02x" % (header, function(header), expected))

    # the header with its own CRC leaves no remainder
    for seed in range(256):
        header = [(seed * 37 + k * 101) & 0xFF for k in range(4)]
        crc = 0
        for byte in header + [function(header) ^ 0x55]:
            crc ^= byte
            for _ in range(8):
                crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        if crc:
            failures.append("header %s leaves remainder 0x%02x" % (header, crc))
            break
    return failures


# networks

def omega_path(port, tag):
    line = port
    path = []
    for stage in range(4):
        line = (cn.rotl(line) & 0xE) | ((tag >> (3 - stage)) & 1)
        path.append(line)
    return path, line


def check_concentrator(path_function):
    failures = []
    masks = {}
    for port in range(16):
        for tag in range(16):
            path, final = path_function(port, tag)
            if final != tag:
                failures.append("port %d with tag %d ends on line %d" % (port, tag, final))
            masks[port, tag] = sum(1 << (16 * stage + line) for stage, line in enumerate(path))
    if failures:
        return failures[:3]

    blocked = [0]

    def extend(port, tail, rank, taken, ports):
        if port == 16:
            return
        extend(port + 1, tail, rank, taken, ports)
        mask = masks[port, (tail + rank) % 16]
        if taken & mask:
            blocked[0] += 1 << (15 - port)
            if len(failures) < 3:
                failures.append("tail %d, arrivals on ports %s and %d meet" % (tail, ports, port))
            return
        extend(port + 1, tail, rank + 1, taken | mask, ports + [port])

    for tail in range(16):
        extend(0, tail, 0, 0, [])
    if blocked[0]:
        failures.append("%d of %d arrival patterns block" % (blocked[0], 16 << 16))
    return failures


def reversed_bank(bank):
    return int("{:04b}".format(bank)[::-1], 2)


def same_bank(bank):
    return bank


def check_banyan(network):
    shuffle, input_line = network
    failures = []
    masks = {}
    for line in range(16):
        for first in range(16):
            for last in range(first, 16):
                taken, copies = cn.banyan_tree(line, first, last, shuffle)
                if len(set(taken)) != len(taken):
                    failures.append("cell on line %d with [%d, %d] meets itself" % (line, first, last))
                if sorted(copy[0] for copy in copies) != list(range(first, last + 1)) or any(
                        not copy_first == copy_last == out_line for out_line, copy_first, copy_last in copies):
                    failures.append("cell on line %d with [%d, %d] ends as %s" % (line, first, last, copies))
                masks[line, first, last] = sum(1 << (16 * stage + out_line) for stage, out_line in set(taken))
    if failures:
        return failures[:3]

    counts = [0, 0]

    def extend(head, cells, start, taken, run):
        counts[0] += 1
        line = input_line((head + cells) % 16)
        for copies in range(1, 17 - start):
            mask = masks[line, start, start + copies - 1]
            if taken & mask:
                counts[1] += 1
                if len(failures) < 3:
                    failures.append("head bank %d, copies %s then %d meet" % (head, run, copies))
                continue
            extend(head, cells + 1, start + copies, taken | mask, run + [copies])

    for head in range(16):
        extend(head, 0, 0, 0, [])
    if counts[0] != 16 * 65536:
        failures.append("%d runs tried, expected %d" % (counts[0], 16 * 65536))
    if counts[1]:
        failures.append("%d runs block" % counts[1])
    return failures


# admission

def check_admission(admit):
    failures = []

    def unicast(count):
        return [(True, 0, 1)] * count

    examples = [
        ([(True, 0, 5), (True, 0, 4), (True, 0, 7), (True, 0, 1)], (3, 16)),
        ([(True, 0, 16), (True, 0, 1)], (1, 16)),
        ([(True, 0, 10), (True, 0, 7), (True, 0, 3)], (1, 10)),
        ([(True, 1, 1), (True, 0, 1)], (1, 1)),
        ([(True, 0, 2), (True, 0, 3), (True, 1, 1), (True, 0, 1)], (2, 5)),
        ([(True, 0, 2), (False, 0, 0)], (1, 2)),
        ([(False, 0, 0)] * 16, (0, 0)),
        (unicast(16), (16, 16)),
        (unicast(8) + [(False, 0, 0)] * 8, (8, 8)),
    ]
    for window, expected in examples:
        if admit(window) != expected:
            failures.append("window %s gives %s, expected %s" % (window, admit(window), expected))
    return failures


def admit_below_limit(window):
    return cn.admit(window, limit=15)


# throughput at the slot level

def steady_rate(pattern, window=16, slots=96, copy_limit=cn.COPY_LIMIT, warm_up=32):
    core = SlotCore(window, copy_limit=copy_limit)
    sequence = 0
    cells = copies = 0
    for slot in range(warm_up + slots):
        offers = []
        while len(offers) < 16 and core.occupancy + len(offers) < 200:
            offers.append((len(offers), (pattern[sequence % len(pattern)] - 1) << 5))
            sequence += 1
        core.arrive(offers, True)
        run = core.admit()
        if slot >= warm_up:
            cells += len(run.entries)
            copies += run.total
    return cells / slots, copies / slots


def check_throughput(options):
    failures = []
    expectations = [
        ("unicast, window 16", [1], 16, (16.0, 16.0)),
        ("unicast, window 8", [1], 8, (8.0, 8.0)),
        ("two-copy backlog", [2], 16, (8.0, 16.0)),
        ("copy counts 3 5 1 8 2", [3, 5, 1, 8, 2], 16, (10.0 / 3, 38.0 / 3)),
        ("16-copy backlog", [16], 16, (1.0, 16.0)),
    ]
    for name, pattern, window, expected in expectations:
        rate = steady_rate(pattern, window, **options)
        if any(abs(a - b) > 1e-9 for a, b in zip(rate, expected)):
            failures.append("%s: %.3f cells and %.3f copies per slot, expected %.3f and %.3f" % (
                (name,) + rate + expected))
    return failures


def check_workload_figures(model_factory):
    case = gen.Case("workload", 1, model=model_factory())
    gen.workload(case)
    figures = case.figures()
    expected = ["FIGURE cells_per_slot 16.00", "FIGURE copies_per_slot 16.00",
                "FIGURE unicast_cells_per_slot 8.00", "FIGURE mixed_copies_per_slot 12.67"]
    return [] if figures == expected else ["workload gives %s" % figures]


# pin level, worked by hand

def pin_case(model_class):
    return gen.Case("check", 7, model=model_class())


def check_slot_example(model_class):
    failures = []
    case = pin_case(model_class)
    case.start()
    entries = {0x010: 0x8A123456, 0x011: 0x85ABCDEF, 0x012: 0x0F00FF0F, 0x020: 0xF3000001}
    for address, value in entries.items():
        case.request(cn.OP_TABLE_WRITE, address, value, group=address >> 4)
    case.drain()

    def cell(group, copies, discard):
        words = [(discard << 14) | (group << 9) | ((copies - 1) << 5) | 0x1F, 0x7FFF, 0xFFF5, 0x00AA]
        return words + [0x1000 + k for k in range(4, 32)]

    start = len(case.exp)
    case.slot({0: cell(1, 2, 0), 5: cell(2, 1, 1), 9: cell(1, 3, 1)})
    case.idle(1)

    def line(cycle):
        exp = case.exp[start + cycle]
        data = [(exp >> (16 * port)) & 0xFFFF for port in range(16)]
        return (exp >> 288) & 1, (exp >> 272) & 0xFFFF, (exp >> 256) & 0xFFFF, data

    ready, valid, soc, data = line(27)
    if (ready, valid, soc) != (1, 0x003F, 0x003F):
        failures.append("cycle 27: ready %d valid 0x%04x soc 0x%04x" % (ready, valid, soc))
    headers = [0x0000 | (1 << 9) | 0xA, 0x0000 | (1 << 9) | (1 << 5) | 0x5, 0x4000 | (2 << 9) | 0x3,
               0x4000 | (1 << 9) | 0xA, 0x4000 | (1 << 9) | (1 << 5) | 0x5, 0x4000 | (1 << 9) | (2 << 5) | 0xF]
    if data[:6] != headers or any(data[6:]):
        failures.append("copy headers %s, expected %s" % ([hex(w) for w in data], [hex(w) for w in headers]))

    # output 4 carries entry 0x011
    word1 = 0x7ABC
    word2 = 0xDEF5
    word3 = (cn.hec([0x7A, 0xBC, 0xDE, 0xF5]) << 8) | 0xAA
    got = [line(27 + w)[3][4] for w in range(1, 6)]
    if got != [word1, word2, word3, 0x1004, 0x1005]:
        failures.append("output 4 words 1..5 %s" % [hex(w) for w in got])
    if line(58)[1:3] != (0x003F, 0) or line(58)[3][3] != 0x101F or line(59)[1] != 0:
        failures.append("copies do not end after word 31 in cycle 58")
    if line(26)[1] != 0:
        failures.append("copies start before cycle 27")

    # a register read answers in words 6 to 8
    case.read_register(cn.REG_ID)
    start = len(case.exp)
    case.settle()
    words = [line(27 + w)[3][0] for w in range(9)]
    if words[0] != 0x8000 or words[6:9] != [0x434E, 0x0100, 0]:
        failures.append("ID response %s" % [hex(w) for w in words])
    return failures


def check_ready_timing(model_class):
    failures = []
    case = pin_case(model_class)
    case.start()
    case.write_entries(gen.group_entries(6, 16) + [7 << 4])
    for index in range(20 * 16):
        case.ports[index % 16].append(case.data_cell(6 if index < 17 else 7, 16 if index < 17 else 1))
    slots = []
    for _ in range(18):
        start = len(case.exp)
        case.serve(force={} if len(slots) < 17 else {3: case.data_cell(7, 1)})
        slots.append((case.model.core.occupancy, [(line >> 288) & 1 for line in case.exp[start:]]))
    if slots[15][0] != 240 or set(slots[15][1][14:]) != {1}:
        failures.append("240 in use: occupancy %d, ready %s" % (slots[15][0], slots[15][1]))
    if slots[16][0] != 255 or slots[16][1][:14] != [1] * 14 or set(slots[16][1][14:]) != {0}:
        failures.append("256 in use: occupancy %d, ready %s" % (slots[16][0], slots[16][1]))
    stats = case.model.core.stats
    if stats["dropped"] != 1 or stats["accepted"] != 17 + 17 * 16:
        failures.append("%d accepted and %d dropped" % (stats["accepted"], stats["dropped"]))
    return failures


def check_reset_rules(model_class):
    failures = []
    for offset, kept in ((29, False), (30, True)):
        case = pin_case(model_class)
        case.start()
        case.write_entries([0x123])
        old = case.written[0x123]
        cell = case.config_cell(cn.OP_TABLE_WRITE, 0x123, 0x12345678)

        def hook(cycle, fields):
            if cycle == offset:
                fields["rst_n"] = 0

        start = len(case.exp)
        case.slot({0: cell}, hook=hook)
        for _ in range(3):
            case.cycle()
        value = case.model.tables[2][0x123]
        if value != (0x12345678 if kept else old):
            failures.append("rst_n low in cycle %d: entry 0x%08x" % (offset, value))
        outputs = [(line >> 256) & 0x1FFFFFFFF for line in case.exp[start + 27:start + 35]]
        first_zero = outputs.index(0)
        if first_zero != offset + 2 - 27:
            failures.append("rst_n low in cycle %d: response cut in cycle %d" % (offset, 27 + first_zero))
    return failures


def check_counter_sampling(model_class):
    failures = []
    case = pin_case(model_class)
    case.start()
    case.read_register(cn.REG_PROTOCOL_ERRORS)
    case.read_register(cn.REG_PROTOCOL_ERRORS, port=1)

    def strobes(cycle, fields):
        if cycle in (29, 30):
            fields["slot_sync"] = 1

    case.serve(hook=strobes)
    case.settle()
    got = [response["rdata"] >> 24 for response in case.responses]
    if got != [1, 2]:
        failures.append("misaligned strobes in cycles 29 and 30 read as %s, expected [1, 2]" % got)
    return failures


def check_copies_sent(model_class):
    case = pin_case(model_class)
    case.start()
    case.write_entries(gen.group_entries(3, 16))
    for port, copies in enumerate([16, 5, 4, 7, 3, 9]):
        case.ports[port].append(case.data_cell(3, copies))
    case.drain()
    case.read_register(cn.REG_COPIES_SENT)
    case.settle()
    seen = sum(bin((line >> 256) & 0xFFFF).count("1") for line in case.exp)
    reported = case.responses[-1]["rdata"]
    return [] if reported == seen else ["COPIES_SENT %d, out_soc seen %d" % (reported, seen)]


def check_unwritten_entry(model_class):
    case = pin_case(model_class)
    case.start()
    case.ports[0].append(case.data_cell(5, 1))
    try:
        case.drain()
    except ModelError as error:
        return [] if "before it was written" in str(error) else [str(error)]
    return ["a copy used an unwritten table entry without an error"]


def check_test_mode(model_class):
    failures = []
    case = pin_case(model_class)
    case.model.set_mode(test_mode=True)
    case.start()
    for port in range(3):
        case.ports[port].append(case.data_cell(5, 2))

    def cut(cycle, fields):
        if cycle == 29:
            fields["rst_n"] = 0

    start = len(case.exp)
    try:
        case.serve(hook=cut)
    except ModelError as error:
        return [str(error)]
    if any(not (line >> 291) & 1 for line in case.stim):
        failures.append("stimulus lines without the test mode flag")
    line = case.exp[start + 27]
    if (line >> 272) & 0xFFFF != 0x003F or not (line >> 293) & 1 or line & ((1 << 256) - 1):
        failures.append("cycle 27: expected six copies with data left unchecked, line %074x" % line)
    valid = [(line >> 272) & 0xFFFF for line in case.exp[start + 27:start + 32]]
    if valid != [0x003F, 0x003F, 0, 0, 0]:
        failures.append("rst_n low in cycle 29: out_valid %s" % [hex(value) for value in valid])
    return failures


def check_cases(model_class):
    failures = []
    for name, build, seed in gen.RUNS:
        case = gen.Case(name, seed, model=model_class())
        try:
            build(case)
        except ModelError as error:
            failures.append("%s: %s" % (name, error))
    return failures


# broken models

class LateCopies(CopyNet):
    COPY_START = 28


class EarlyReady(CopyNet):
    READY_UPDATE = 12


class ShortReset(CopyNet):
    RESET_LAG = 1


class SynchronisedTestMode(CopyNet):
    def set_mode(self, test_mode):
        super().set_mode(test_mode)
        self.reset_lag = self.RESET_LAG
        self.reset_history = [None] * self.reset_lag


class LateSnapshot(CopyNet):
    CONFIG_READ = 30


class CyclesNotCopies(CopyNet):
    def step(self, *inputs):
        outputs = super().step(*inputs)
        if outputs is not None and outputs.out_soc:
            self.core.copies_sent -= bin(outputs.out_soc).count("1") - 1
        return outputs


class ZeroedTables(CopyNet):
    def __init__(self):
        super().__init__()
        self.core.tables = [[0] * cn.TABLE_DEPTH for _ in range(cn.REPLICAS)]


class WrongIdentityCore(SlotCore):
    def register_map(self):
        registers = super().register_map()
        registers[cn.REG_ID] = 0x434E0101
        return registers


class WrongIdentity(CopyNet):
    def __init__(self):
        super().__init__()
        self.core = WrongIdentityCore(16)


CHECKS = [
    ("HEC", check_hec, cn.hec, hec_wrong_generator),
    ("HEC coset", check_hec, cn.hec, hec_no_coset),
    ("concentrator non-blocking", check_concentrator, cn.concentrator_path, omega_path),
    ("concentrator delivery", check_concentrator, cn.concentrator_path,
     lambda port, tag: cn.concentrator_path(port, tag, cn.rotl)),
    ("broadcast banyan non-blocking", check_banyan, (cn.rotl, same_bank), (cn.rotl, reversed_bank)),
    ("broadcast banyan delivery", check_banyan, (cn.rotl, same_bank), (cn.rotr, same_bank)),
    ("admission", check_admission, cn.admit, admit_below_limit),
    ("throughput", check_throughput, {}, {"copy_limit": 15}),
    ("workload figures", check_workload_figures, CopyNet, lambda: CopyNet(admit_window=12)),
    ("slot example", check_slot_example, CopyNet, LateCopies),
    ("queue_ready timing", check_ready_timing, CopyNet, EarlyReady),
    ("reset rules", check_reset_rules, CopyNet, ShortReset),
    ("counter sampling", check_counter_sampling, CopyNet, LateSnapshot),
    ("COPIES_SENT", check_copies_sent, CopyNet, CyclesNotCopies),
    ("unwritten entry", check_unwritten_entry, CopyNet, ZeroedTables),
    ("test mode", check_test_mode, CopyNet, SynchronisedTestMode),
    ("generated cases", check_cases, CopyNet, WrongIdentity),
]


def main():
    passed = failed = 0
    for name, check, good, bad in CHECKS:
        started = time.time()
        try:
            failures = check(good)
        except Exception as error:
            failures = ["%s: %s" % (type(error).__name__, error)]
        try:
            bad_failures = check(bad)
        except Exception as error:
            bad_failures = ["%s: %s" % (type(error).__name__, error)]
        seconds = time.time() - started
        if failures:
            failed += 1
            print("FAIL %s" % name)
            for failure in failures[:5]:
                print("     %s" % failure)
        elif not bad_failures:
            failed += 1
            print("FAIL %s: passes on a broken input too" % name)
        else:
            passed += 1
            print("ok   %s (%.1f s), broken input fails: %s" % (name, seconds, bad_failures[0]))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
