"""Transaction-level reference model of the write-ahead persistence buffer."""

from dataclasses import dataclass

EPOCHS = 16
BANKS = 4
EPOCH_MOD = 1 << 16
HALF_RANGE = 1 << 15

KIND_REDO = 0
KIND_UNDO = 1
KIND_CONFIG = 2
KIND_CLOSE = 3

REG_HASH_SEED = 0
REG_ERROR_CLEAR = 1

ERR_STALE_EPOCH = 0
ERR_SEED_BUSY = 1
ERR_CONFIG_REG = 2
ERR_BAD_CLOSE = 3


def bank_of(line, seed):
    return (line ^ seed) & 0x3


def set_of(line, seed):
    return ((line >> 2) ^ (line >> 8) ^ (line >> 14) ^ (seed >> 2)) & 0x3F


def epoch_newer(a, b):
    """True if epoch a is newer than b, modulo 2^16 within half the range."""
    diff = (a - b) % EPOCH_MOD
    return 0 < diff < HALF_RANGE


@dataclass
class Record:
    serial: int
    line: int
    epoch: int
    epoch_seq: int
    undo: bool
    on_media: bool = False


@dataclass
class Epoch:
    number: int
    closed: bool = False
    pending: int = 0


class WabModel:
    """Write channel, epochs, media order, reads and status of wab_top.

    Time is the order of calls. A write and a read of the same cycle are given
    write first, as the block orders them.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.records = []
        self.epochs = []
        self.closed = False
        self.seed = 0
        self.errors = 0
        self.next_serial = 0

    # write channel
    def write(self, kind, addr=0, epoch=0, value=0):
        """Apply one accepted write. Returns the new record, or None."""
        if kind not in (KIND_REDO, KIND_UNDO, KIND_CONFIG, KIND_CLOSE):
            raise ValueError(f"unknown write kind {kind}")
        if not 0 <= epoch < EPOCH_MOD:
            raise ValueError(f"epoch {epoch:#x} is not 16 bits")
        if not 0 <= addr < (1 << 46):
            raise ValueError(f"address {addr:#x} is not 46 bits")
        if kind == KIND_CONFIG:
            self._config((addr >> 6) & 0xFF, value)
            return None
        if kind == KIND_CLOSE:
            if self.epochs and not self.closed and epoch == self.epochs[-1].number:
                self.closed = True
                self.epochs[-1].closed = True
            else:
                self.errors |= 1 << ERR_BAD_CLOSE
            return None
        if not self._take_epoch(epoch):
            self.errors |= 1 << ERR_STALE_EPOCH
            return None
        record = Record(self.next_serial, addr >> 6, epoch, len(self.epochs) - 1, kind == KIND_UNDO)
        self.next_serial += 1
        self.records.append(record)
        self.epochs[-1].pending += 1
        return record

    def _take_epoch(self, epoch):
        if self.epochs and epoch == self.epochs[-1].number and not self.closed:
            return True
        if self.epochs and not epoch_newer(epoch, self.epochs[-1].number):
            return False
        if self.epochs:
            self.epochs[-1].closed = True
        self.epochs.append(Epoch(epoch))
        self.closed = False
        return True

    def _config(self, register, value):
        if register == REG_HASH_SEED:
            if self.pending_records():
                self.errors |= 1 << ERR_SEED_BUSY
            else:
                self.seed = value & 0xFFFF
        elif register == REG_ERROR_CLEAR:
            self.errors &= ~value & 0xF
        else:
            self.errors |= 1 << ERR_CONFIG_REG

    # media
    def pending_records(self):
        return [r for r in self.records if not r.on_media]

    def media_candidates(self):
        """Records that may go to media next: the oldest record of each line in the oldest live epoch."""
        pending = self.pending_records()
        if not pending:
            return []
        oldest = min(r.epoch_seq for r in pending)
        seen = set()
        heads = []
        for record in pending:
            if record.epoch_seq == oldest and record.line not in seen:
                heads.append(record)
            seen.add(record.line)
        return heads

    def media_accept(self, record):
        if record not in self.media_candidates():
            raise AssertionError(f"record {record.serial} (line {record.line:#x}, epoch {record.epoch:#x}) "
                                 "may not reach media now")
        record.on_media = True
        self.epochs[record.epoch_seq].pending -= 1

    # reads
    def read(self, line):
        """What a read of line accepted now may return: (allowed record serials, miss allowed).

        The newest redo record of the line and every newer one written before the
        answer may be returned. A miss is correct only once every redo record of
        the line is on media.
        """
        redo = [r for r in self.records if r.line == line and not r.undo]
        if not redo:
            return set(), True
        newest = redo[-1]
        return {newest.serial}, all(r.on_media for r in redo)

    def read_answer_allowed(self, line, floor_serial, answer_serial):
        """A later write of the line may also be returned, never an older one or an undo record."""
        if answer_serial is None:
            return False
        record = self.records[answer_serial]
        return record.line == line and not record.undo and (floor_serial is None or answer_serial >= floor_serial)

    # status
    def durable(self):
        """Newest closed epoch whose records and all earlier records are on media, or None."""
        result = None
        for epoch in self.epochs:
            if not epoch.closed or epoch.pending:
                break
            result = epoch.number
        return result
