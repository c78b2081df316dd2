"""Reference model of the copynet block, cycle accurate at the pins."""

from collections import deque, namedtuple

PORTS = 16
WORDS = 32
ENTRIES = 256
READY_LIMIT = 240
# the block's admission window, a parameter of the top
ADMIT_WINDOW = 8
COPY_LIMIT = 16
REPLICAS = 4
TABLE_DEPTH = 512
ID_VALUE = 0x434E0100

# registers
REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_OCCUPANCY = 0x03
REG_CELLS_ACCEPTED = 0x04
REG_CELLS_DROPPED = 0x05
REG_PROTOCOL_ERRORS = 0x06
REG_COPIES_SENT = 0x07
REG_CELLS_ADMITTED = 0x08
REG_LAST_RUN = 0x09
REGISTER_NAMES = {
    REG_ID: "ID",
    REG_CONTROL: "CONTROL",
    REG_STATUS: "STATUS",
    REG_OCCUPANCY: "OCCUPANCY",
    REG_CELLS_ACCEPTED: "CELLS_ACCEPTED",
    REG_CELLS_DROPPED: "CELLS_DROPPED",
    REG_PROTOCOL_ERRORS: "PROTOCOL_ERRORS",
    REG_COPIES_SENT: "COPIES_SENT",
    REG_CELLS_ADMITTED: "CELLS_ADMITTED",
    REG_LAST_RUN: "LAST_RUN",
}
WRITABLE_BITS = {REG_CONTROL: 0x00000001}

# configuration operations
OP_TABLE_WRITE = 0
OP_TABLE_READ = 1
OP_REGISTER_WRITE = 2
OP_REGISTER_READ = 3

MASK32 = 0xFFFFFFFF

# readings of rules where the specification leaves a choice, each used in one place
#
# a start fault in the aligning cycle itself is counted, like the drops of that
# slot. The generated cases put no fault into that cycle.
COUNT_FAULTS_IN_ALIGNING_CYCLE = True
# LAST_RUN shows the run of the slot before, an empty run included, so a
# register read never sees its own run of one cell
LAST_RUN_ON_EMPTY_RUN = True


class ModelError(Exception):
    pass


Outputs = namedtuple("Outputs", "queue_ready out_valid out_soc out_data")
IDLE_OUTPUTS = Outputs(0, 0, 0, (0,) * PORTS)


def hec(header):
    crc = 0
    for byte in header:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc ^ 0x55


def rotl(line):
    return ((line << 1) | (line >> 3)) & 0xF


def rotr(line):
    return ((line >> 1) | ((line & 1) << 3)) & 0xF


# networks

def concentrator_path(port, tag, shuffle=rotr):
    """Element output line at each stage, and the final line."""
    line = port
    path = []
    for stage in range(4):
        line = (line & 0xE) | ((tag >> stage) & 1)
        path.append(line)
        line = shuffle(line)
    return path, line


def concentrate(cells, shuffle=rotr):
    """Route (port, tag) pairs; returns {port: final line} or raises on a meeting."""
    taken = set()
    result = {}
    for port, tag in cells:
        path, final = concentrator_path(port, tag, shuffle)
        for stage, line in enumerate(path):
            if (stage, line) in taken:
                raise ModelError("concentrator blocks at stage %d line %d" % (stage, line))
            taken.add((stage, line))
        result[port] = final
    return result


def banyan_tree(line, start, end, shuffle=rotl):
    """Copies of one cell: the (stage, line) outputs it takes, and its final (line, s, e)."""
    copies = [(line, start, end)]
    taken = []
    for stage in range(4):
        bit = 3 - stage
        upper_bits = ~((1 << (bit + 1)) - 1) & 0xF
        following = []
        for line, first, last in copies:
            base = shuffle(line) & 0xE
            first_bit = (first >> bit) & 1
            if first_bit == (last >> bit) & 1:
                following.append((base | first_bit, first, last))
            else:
                upper_end = (first & upper_bits) | ((1 << bit) - 1)
                lower_start = (last & upper_bits) | (1 << bit)
                following.append((base, first, upper_end))
                following.append((base | 1, lower_start, last))
        taken.extend((stage, entry[0]) for entry in following)
        copies = following
    return taken, copies


def broadcast(cells, shuffle=rotl):
    """Route (input line, s, e) triples; returns {output: cell index} or raises."""
    taken = set()
    result = {}
    for index, (line, first, last) in enumerate(cells):
        outputs, copies = banyan_tree(line, first, last, shuffle)
        for place in outputs:
            if place in taken:
                raise ModelError("broadcast banyan blocks at stage %d line %d" % place)
            taken.add(place)
        for out_line, copy_start, copy_end in copies:
            if not copy_start == copy_end == out_line:
                raise ModelError("copy on line %d carries [%d, %d]" % (out_line, copy_start, copy_end))
            result[out_line] = index
    return result


# admission

def admit(window, limit=COPY_LIMIT):
    """Run over a window of (present, config, copies); returns (count, copy total)."""
    count = 0
    total = 0
    for present, config, copies in window:
        if not present:
            break
        if config:
            if count == 0:
                return 1, 1
            break
        if total + copies > limit:
            break
        total += copies
        count += 1
    return count, total


def intervals(copy_counts):
    result = []
    start = 0
    for copies in copy_counts:
        result.append((start, start + copies - 1))
        start += copies
    return result


# cells inside the block

class Entry:
    def __init__(self, port, header, serial):
        self.port = port
        self.serial = serial
        self.words = [None] * WORDS
        self.words[0] = header
        self.config = (header >> 15) & 1
        self.discard = (header >> 14) & 1
        self.group = (header >> 9) & 0x1F
        self.copies = 1 if self.config else ((header >> 5) & 0xF) + 1

    def word(self, index):
        value = self.words[index]
        if value is None:
            raise ModelError("word %d of cell %d used before it arrived" % (index, self.serial))
        return value


class DataCopy:
    def __init__(self, entry, index, replica):
        self.entry = entry
        self.index = index
        self.replica = replica
        self.address = (entry.group << 4) | index
        self.table_entry = None

    def header_words(self):
        table_entry = self.table_entry
        word1 = (self.entry.word(1) & 0xF000) | (((table_entry >> 16) & 0xFF) << 4) | ((table_entry >> 12) & 0xF)
        word2 = ((table_entry & 0xFFF) << 4) | (self.entry.word(2) & 0xF)
        return word1, word2

    def word(self, index):
        if index == 0:
            return ((self.entry.discard << 14) | (self.entry.group << 9) | (self.index << 5)
                    | ((self.table_entry >> 24) & 0xF))
        if index in (1, 2):
            return self.header_words()[index - 1]
        if index == 3:
            word1, word2 = self.header_words()
            check = hec([word1 >> 8, word1 & 0xFF, word2 >> 8, word2 & 0xFF])
            return (check << 8) | (self.entry.word(3) & 0xFF)
        return self.entry.word(index)


class ConfigOperation:
    def __init__(self, entry):
        self.entry = entry
        self.op = None
        self.replica = None
        self.address = None
        self.data = None
        self.rdata = None
        self.error = None

    def decode(self):
        word1 = self.entry.word(1)
        self.op = word1 >> 14
        self.replica = (word1 >> 12) & 3
        word2 = self.entry.word(2)
        if self.op in (OP_TABLE_WRITE, OP_TABLE_READ):
            self.address = word2 & 0x1FF
        else:
            self.address = word2 & 0xFF
        self.data = (self.entry.word(3) << 16) | self.entry.word(4)


class Response:
    def __init__(self, operation):
        self.operation = operation

    def word(self, index):
        entry = self.operation.entry
        if index == 0:
            return 0x8000 | (entry.group << 9)
        if index in (6, 7, 8):
            if self.operation.rdata is None:
                raise ModelError("response word %d sent before the operation ran" % index)
            if index == 6:
                return self.operation.rdata >> 16
            if index == 7:
                return self.operation.rdata & 0xFFFF
            return self.operation.error
        return entry.word(index)


class Run:
    def __init__(self, entries):
        self.entries = entries
        self.spans = intervals([entry.copies for entry in entries])
        self.total = sum(entry.copies for entry in entries)


# slot-level core

class SlotCore:
    def __init__(self, admit_window=ADMIT_WINDOW, copy_limit=COPY_LIMIT, ready_limit=READY_LIMIT):
        if not 8 <= admit_window <= 16:
            raise ModelError("ADMIT_WINDOW %d outside 8..16" % admit_window)
        self.admit_window = admit_window
        self.copy_limit = copy_limit
        self.ready_limit = ready_limit
        self.tables = [[None] * TABLE_DEPTH for _ in range(REPLICAS)]
        self.serial = 0
        self.stats = dict(accepted=0, dropped=0, admitted=0, copies=0, config_ops=0, resets=0,
                          tail_wraps=0, head_wraps=0, bank_wraps=0, max_occupancy=0)
        self.clear()

    def clear(self):
        self.queue = deque()
        self.head = 0
        self.tail = 0
        self.control = 0
        self.cells_accepted = 0
        self.cells_dropped = 0
        self.copies_sent = 0
        self.cells_admitted = 0
        self.misaligned = 0
        self.missing = 0
        self.start_faults = 0
        self.valid_faults = 0
        self.last_run = (0, 0)
        self.current_run = (0, 0)

    @property
    def occupancy(self):
        return len(self.queue)

    # arrivals
    def arrive(self, offers, ready):
        """offers: list of (port, header); returns accepted (port, Entry) in port order."""
        accepted = []
        cells = []
        rank = 0
        tail = self.tail
        for port, header in sorted(offers):
            if not ready:
                self.cells_dropped = (self.cells_dropped + 1) & MASK32
                self.stats["dropped"] += 1
                continue
            entry = Entry(port, header, self.serial)
            self.serial += 1
            cells.append((port, (tail + rank) % 16))
            rank += 1
            if len(self.queue) == ENTRIES:
                raise ModelError("queue overflow")
            self.queue.append(entry)
            self.tail = (self.tail + 1) % ENTRIES
            if self.tail == 0:
                self.stats["tail_wraps"] += 1
            self.cells_accepted = (self.cells_accepted + 1) & MASK32
            self.stats["accepted"] += 1
            accepted.append((port, entry))
        for port, line in concentrate(cells).items():
            if line != dict(cells)[port]:
                raise ModelError("concentrator delivers port %d to bank %d" % (port, line))
        self.stats["max_occupancy"] = max(self.stats["max_occupancy"], len(self.queue))
        return accepted

    # admission
    def admit(self):
        window = []
        for position in range(self.admit_window):
            if position < len(self.queue):
                entry = self.queue[position]
                window.append((True, entry.config, entry.copies))
            else:
                window.append((False, 0, 0))
        count, total = admit(window, self.copy_limit)
        run = Run([self.queue.popleft() for _ in range(count)])

        lines = [((self.head + j) % 16, first, last) for j, (first, last) in enumerate(run.spans)]
        routed = broadcast(lines)
        for j, (first, last) in enumerate(run.spans):
            for output in range(first, last + 1):
                if routed.get(output) != j:
                    raise ModelError("broadcast banyan sends output %d elsewhere" % output)

        if (self.head % 16) + count > 16:
            self.stats["bank_wraps"] += 1
        if self.head + count >= ENTRIES:
            self.stats["head_wraps"] += 1
        self.head = (self.head + count) % ENTRIES
        self.cells_admitted = (self.cells_admitted + count) & MASK32
        self.stats["admitted"] += count
        if count or LAST_RUN_ON_EMPTY_RUN:
            self.last_run = self.current_run
            self.current_run = (count, total)
        return run

    def lookup(self, replica, address):
        value = self.tables[replica][address]
        if value is None:
            raise ModelError("table %d entry 0x%03x used before it was written" % (replica, address))
        return value

    # registers
    def register_map(self):
        return {
            REG_ID: ID_VALUE,
            REG_CONTROL: self.control,
            REG_STATUS: 0,
            REG_OCCUPANCY: len(self.queue),
            REG_CELLS_ACCEPTED: self.cells_accepted,
            REG_CELLS_DROPPED: self.cells_dropped,
            REG_PROTOCOL_ERRORS: (self.misaligned << 24) | (self.missing << 16)
            | (self.start_faults << 8) | self.valid_faults,
            REG_COPIES_SENT: self.copies_sent,
            REG_CELLS_ADMITTED: self.cells_admitted,
            REG_LAST_RUN: (self.last_run[0] << 8) | self.last_run[1],
        }

    def register_read(self, address):
        registers = self.register_map()
        if address not in registers:
            return 0, 1
        return registers[address], 0

    def register_write_error(self, address):
        return 0 if address in WRITABLE_BITS else 1

    def register_write(self, address, data):
        if address == REG_CONTROL:
            self.control = data & WRITABLE_BITS[REG_CONTROL]

    # protocol errors, 8-bit fields that wrap
    def count_misaligned(self):
        self.misaligned = (self.misaligned + 1) & 0xFF

    def count_missing(self):
        self.missing = (self.missing + 1) & 0xFF

    def count_start_fault(self):
        self.start_faults = (self.start_faults + 1) & 0xFF

    def count_valid_fault(self):
        self.valid_faults = (self.valid_faults + 1) & 0xFF

    def count_copies(self, count):
        self.copies_sent = (self.copies_sent + count) & MASK32
        self.stats["copies"] += count


# pin-level model

class CopyNet:
    COPY_START = 27
    READY_UPDATE = 13
    TABLE_LOOKUP = 20
    CONFIG_READ = 29
    CONFIG_WRITE = 31
    RESET_LAG = 2

    def __init__(self, admit_window=ADMIT_WINDOW, test_mode=False, **core_options):
        self.core = SlotCore(admit_window, **core_options)
        self.known = False
        self.in_reset = False
        self.set_mode(test_mode)
        self.clear()

    def set_mode(self, test_mode):
        """Test mode clocks the block from scan_clk, bypasses the reset
        synchroniser and keeps every SRAM disabled, so copy data is unknown."""
        self.test_mode = test_mode
        self.reset_lag = 0 if test_mode else self.RESET_LAG
        self.reset_history = [None] * self.reset_lag

    def clear(self):
        self.core.clear()
        self.aligned = False
        self.slot_cycle = 0
        self.ready = 0
        self.ready_next = 0
        self.current = [None] * PORTS
        self.previous = [None] * PORTS
        self.arrivals = []
        self.operation = None
        self.run = None

    @property
    def tables(self):
        return self.core.tables

    def step(self, rst_n, slot_sync, in_valid, in_soc, in_data):
        """One clock cycle: inputs of this cycle, outputs of this cycle (None while unknown)."""
        history = [rst_n] + self.reset_history
        in_reset = history[self.reset_lag]
        self.reset_history = history[:self.reset_lag]
        if in_reset == 0:
            if not self.in_reset:
                self.core.stats["resets"] += 1
            self.in_reset = True
            self.known = True
            self.clear()
            return IDLE_OUTPUTS
        self.in_reset = False
        if not self.known:
            return None

        aligning = False
        if not self.aligned:
            if not slot_sync:
                return IDLE_OUTPUTS
            self.aligned = True
            self.slot_cycle = 0
            aligning = True

        cycle = self.slot_cycle
        if cycle == 0:
            self.previous = self.current
            self.current = [None] * PORTS
        outputs = self.drive(cycle)
        self.core.count_copies(bin(outputs.out_soc).count("1"))
        self.sample(cycle, aligning, slot_sync, in_valid, in_soc, in_data)
        self.slot_cycle = (cycle + 1) % WORDS
        return outputs

    def drive(self, cycle):
        if cycle >= self.COPY_START:
            copies, word = self.current, cycle - self.COPY_START
        else:
            copies, word = self.previous, cycle + WORDS - self.COPY_START
        valid = 0
        data = [0] * PORTS
        for output, copy in enumerate(copies):
            if copy is not None and 0 <= word < WORDS:
                valid |= 1 << output
                data[output] = None if self.test_mode else copy.word(word)
        soc = valid if word == 0 else 0
        return Outputs(self.ready, valid, soc, tuple(data))

    def sample(self, cycle, aligning, slot_sync, in_valid, in_soc, in_data):
        core = self.core
        if cycle == 0:
            if not slot_sync:
                core.count_missing()
            if (in_soc != in_valid) and (COUNT_FAULTS_IN_ALIGNING_CYCLE or not aligning):
                core.count_start_fault()
            offers = [(port, in_data[port]) for port in range(PORTS) if (in_valid & in_soc) >> port & 1]
            self.arrivals = core.arrive(offers, self.ready)
            self.run = core.admit()
            self.schedule(self.run)
            self.ready_next = 1 if core.occupancy <= core.ready_limit else 0
        else:
            if slot_sync:
                core.count_misaligned()
            if in_soc:
                core.count_start_fault()
            valid_fault = False
            for port, entry in self.arrivals:
                entry.words[cycle] = in_data[port]
                if not (in_valid >> port) & 1:
                    valid_fault = True
            if valid_fault:
                core.count_valid_fault()

        if cycle == self.READY_UPDATE:
            self.ready = self.ready_next
        # the payload of a configuration cell is not known in test mode, and
        # no table is read or written there
        if self.test_mode:
            return
        if cycle == self.TABLE_LOOKUP:
            for copy in self.current:
                if isinstance(copy, DataCopy):
                    copy.table_entry = core.lookup(copy.replica, copy.address)
        if cycle == self.CONFIG_READ and self.operation is not None:
            self.execute(self.operation)
        if cycle == self.CONFIG_WRITE and self.operation is not None:
            self.commit(self.operation)
            self.operation = None

    def schedule(self, run):
        self.operation = None
        for entry, (first, last) in zip(run.entries, run.spans):
            if entry.config:
                self.operation = ConfigOperation(entry)
                self.current[0] = Response(self.operation)
                self.core.stats["config_ops"] += 1
                continue
            for output in range(first, last + 1):
                self.current[output] = DataCopy(entry, output - first, output // 4)

    def execute(self, operation):
        operation.decode()
        operation.rdata, operation.error = 0, 0
        if operation.op == OP_TABLE_READ:
            operation.rdata = self.core.lookup(operation.replica, operation.address)
        elif operation.op == OP_REGISTER_READ:
            operation.rdata, operation.error = self.core.register_read(operation.address)
        elif operation.op == OP_REGISTER_WRITE:
            operation.error = self.core.register_write_error(operation.address)

    def commit(self, operation):
        if operation.op == OP_TABLE_WRITE:
            for table in self.core.tables:
                table[operation.address] = operation.data
        elif operation.op == OP_REGISTER_WRITE and not operation.error:
            self.core.register_write(operation.address, operation.data)
