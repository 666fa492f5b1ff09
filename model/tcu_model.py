#!/usr/bin/env python3
"""Tag check unit reference model"""

import argparse
import sys

LANES = 3
STORE_LANE = 2
WORDS_PER_LINE = 8
RECORD_DIGITS = 48

KIND_SEGMENT = 0x00
KIND_CONFIG = 0x01
KIND_RULE = 0x02
KIND_LINE_FILL = 0x03
KIND_REQUEST = 0x04
KIND_EXPECT = 0x05
KIND_EVICT = 0x06
KIND_END = 0xFF

KIND_NAMES = {
    KIND_SEGMENT: "SEGMENT",
    KIND_CONFIG: "CONFIG",
    KIND_RULE: "RULE",
    KIND_LINE_FILL: "LINE_FILL",
    KIND_REQUEST: "REQUEST",
    KIND_EXPECT: "EXPECT",
    KIND_EVICT: "EVICT",
    KIND_END: "END",
}


class ModelError(Exception):
    pass


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Rule key and set index

def make_key(opclass, ptr_tag, mem_tag, val_tag):
    return (opclass << 48) | (ptr_tag << 32) | (mem_tag << 16) | val_tag


def split_key(key):
    return field(key, 48, 5), field(key, 32, 16), field(key, 16, 16), field(key, 0, 16)


def rule_set(key):
    opclass, ptr_tag, mem_tag, val_tag = split_key(key)
    bank = (ptr_tag & 3) ^ (opclass & 3)
    row = ((mem_tag & 0xFF) ^ (mem_tag >> 8) ^ (val_tag & 0xFF) ^ (val_tag >> 8)
           ^ field(ptr_tag, 2, 8) ^ ((field(ptr_tag, 13, 3) << 5) | opclass))
    return bank, row


def line_of(word):
    return word >> 3


class Check:
    def __init__(self, lane, word, opclass, ptr_tag, val_tag, ident):
        self.lane = lane
        self.word = word
        self.opclass = opclass
        self.ptr_tag = ptr_tag
        self.val_tag = val_tag
        self.ident = ident

    @property
    def is_store(self):
        return self.lane == STORE_LANE

    def __repr__(self):
        kind = "store" if self.is_store else "load"
        return "%s lane %d word 0x%03x id %d" % (kind, self.lane, self.word, self.ident)


class TagCheckUnit:
    """Memory tags and check outcomes, taken in program order."""

    def __init__(self, policy=None):
        self.memory = {}
        self.filled_lines = set()
        self.evicted_lines = set()
        self.known_rules = {}
        self.handler_rules = {}
        self.keys_used = []
        self.policy = policy
        self.enable = 0
        self.fault_mode = 0

    # Segment and configuration

    def start_segment(self):
        self.filled_lines = set()
        self.evicted_lines = set()
        self.handler_rules = {}
        self.keys_used = []

    def configure(self, enable, fault_mode):
        self.enable = enable
        self.fault_mode = fault_mode

    def add_rule(self, key, result_tag, fault):
        rule = (result_tag, fault)
        if self.known_rules.get(key, rule) != rule:
            raise ModelError("key 0x%014x has two rules across segments, so a cached rule "
                             "would decide the outcome" % key)
        self.known_rules[key] = rule
        self.handler_rules[key] = rule

    # Line-tag port

    def line_fill(self, line, tags):
        for slot, tag in enumerate(tags):
            self.memory[line * WORDS_PER_LINE + slot] = tag
        self.filled_lines.add(line)

    def evict(self, line):
        if line not in self.filled_lines:
            raise ModelError("evict of line 0x%03x, which this segment did not fill" % line)
        self.evicted_lines.add(line)
        return [self.memory[line * WORDS_PER_LINE + slot] for slot in range(WORDS_PER_LINE)]

    # Checks

    def lookup(self, key):
        if key not in self.handler_rules:
            if self.policy is None:
                raise ModelError("key 0x%014x has no RULE record in this segment" % key)
            self.add_rule(key, *self.policy(key))
        if key not in self.keys_used:
            self.keys_used.append(key)
        return self.handler_rules[key]

    def check(self, check):
        line = line_of(check.word)
        if line not in self.filled_lines:
            raise ModelError("%r reads line 0x%03x, which this segment did not fill" % (check, line))
        if check.is_store and line in self.evicted_lines:
            raise ModelError("%r follows the evict of its line, so the evict reply would "
                             "depend on timing" % check)
        mem_tag = self.memory[check.word]

        # Disabled block
        if not self.enable:
            if check.is_store:
                self.memory[check.word] = check.val_tag
                return check.val_tag, 0
            return mem_tag, 0

        # Rule outcome
        val_tag = check.val_tag if check.is_store else 0
        result_tag, fault = self.lookup(make_key(check.opclass, check.ptr_tag, mem_tag, val_tag))
        enforce = self.fault_mode == 0
        if check.is_store and not (fault and enforce):
            self.memory[check.word] = result_tag
        return result_tag, fault if enforce else 0


# Record fields

def encode(kind, payload):
    return "%048x" % ((kind << 184) | payload)


def encode_segment(number):
    return encode(KIND_SEGMENT, number)


def encode_config(enable, fault_mode):
    return encode(KIND_CONFIG, (fault_mode << 1) | enable)


def encode_rule(key, result_tag, fault):
    return encode(KIND_RULE, (key << 17) | (result_tag << 1) | fault)


def pack_tags(tags):
    value = 0
    for slot, tag in enumerate(tags):
        value |= tag << (16 * slot)
    return value


def unpack_tags(value):
    return [field(value, 16 * slot, 16) for slot in range(WORDS_PER_LINE)]


def encode_line_fill(line, tags):
    return encode(KIND_LINE_FILL, (line << 128) | pack_tags(tags))


def encode_evict(line, tags):
    return encode(KIND_EVICT, (line << 128) | pack_tags(tags))


def encode_request(checks):
    payload = 0
    for check in checks:
        lane_bits = ((check.word << 43) | (check.opclass << 38) | (check.ptr_tag << 22)
                     | (check.val_tag << 6) | check.ident)
        payload |= (1 << (165 + check.lane)) | (lane_bits << (55 * check.lane))
    return encode(KIND_REQUEST, payload)


def encode_expect(lane, ident, tag, fault):
    return encode(KIND_EXPECT, (lane << 23) | (ident << 17) | (tag << 1) | fault)


def encode_end():
    return encode(KIND_END, 0)


def decode_request(payload):
    checks = []
    for lane in range(LANES):
        if field(payload, 165 + lane, 1):
            bits = field(payload, 55 * lane, 55)
            checks.append(Check(lane, field(bits, 43, 12), field(bits, 38, 5),
                                field(bits, 22, 16), field(bits, 6, 16), field(bits, 0, 6)))
    return checks


# Case files

def read_records(path):
    records = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("//"):
                if records and text:
                    raise ModelError("%s:%d: comment after the first record" % (path, number))
                continue
            if len(text) != RECORD_DIGITS:
                raise ModelError("%s:%d: record is %d digits, not %d"
                                 % (path, number, len(text), RECORD_DIGITS))
            try:
                value = int(text, 16)
            except ValueError:
                raise ModelError("%s:%d: not a hex record" % (path, number))
            records.append((number, value >> 184, value & ((1 << 184) - 1)))
    return records


class SegmentResult:
    def __init__(self, number):
        self.number = number
        self.results = []
        self.evicts = []
        self.checks = 0


def compare_segment(model_run, expects, evicts, where):
    errors = []
    if len(expects) != len(model_run.results):
        errors.append("%s: %d EXPECT records, model gives %d results"
                      % (where, len(expects), len(model_run.results)))
    for (line_number, got), want in zip(expects, model_run.results):
        if got != want:
            errors.append("line %d: EXPECT lane %d id %d tag 0x%04x fault %d, "
                          "model gives tag 0x%04x fault %d"
                          % ((line_number,) + got + want[2:]))
    for (line_number, index, tags), want in zip(evicts, model_run.evicts):
        if tags != want:
            errors.append("line %d: EVICT of line 0x%03x expects %s, model gives %s"
                          % (line_number, index, format_tags(tags), format_tags(want)))
    return errors


def format_tags(tags):
    return " ".join("%04x" % tag for tag in tags)


def check_case_file(path, verbose=True):
    """Run every segment through the model and compare its EXPECT and EVICT records."""
    records = read_records(path)
    model = TagCheckUnit()
    errors = []
    run = None
    expects = []
    evicts = []
    requested = False
    ended = False
    totals = [0, 0, 0]

    def close_segment():
        if run is None:
            return
        found = compare_segment(run, expects, evicts, "segment %d" % run.number)
        errors.extend(found)
        totals[0] += 1
        totals[1] += run.checks
        totals[2] += len(run.evicts)
        if verbose:
            print("segment %3d: %3d checks, %d evicts, %d rules: %s"
                  % (run.number, run.checks, len(run.evicts), len(model.handler_rules),
                     "mismatch" if found else "ok"))

    for line_number, kind, payload in records:
        if ended:
            errors.append("line %d: record after END" % line_number)
            break
        try:
            if kind == KIND_SEGMENT:
                close_segment()
                run = SegmentResult(field(payload, 0, 32))
                expects, evicts, requested = [], [], False
                model.start_segment()
                model.configure(0, 0)
                continue
            if kind == KIND_END:
                ended = True
                continue
            if run is None:
                raise ModelError("%s before the first SEGMENT" % KIND_NAMES.get(kind, "record"))
            if kind == KIND_CONFIG:
                if requested:
                    raise ModelError("CONFIG after the segment's first REQUEST")
                model.configure(field(payload, 0, 1), field(payload, 1, 1))
            elif kind == KIND_RULE:
                if field(payload, 70, 2) != 0:
                    raise ModelError("RULE with a command other than install")
                model.add_rule(field(payload, 17, 53), field(payload, 1, 16), field(payload, 0, 1))
            elif kind == KIND_LINE_FILL:
                if requested:
                    raise ModelError("LINE_FILL after a REQUEST or EVICT of the segment")
                model.line_fill(field(payload, 128, 9), unpack_tags(payload))
            elif kind == KIND_REQUEST:
                requested = True
                for check in decode_request(payload):
                    tag, fault = model.check(check)
                    run.results.append((check.lane, check.ident, tag, fault))
                    run.checks += 1
            elif kind == KIND_EXPECT:
                expects.append((line_number, (field(payload, 23, 2), field(payload, 17, 6),
                                              field(payload, 1, 16), field(payload, 0, 1))))
            elif kind == KIND_EVICT:
                requested = True
                index = field(payload, 128, 9)
                run.evicts.append(model.evict(index))
                evicts.append((line_number, index, unpack_tags(payload)))
            else:
                raise ModelError("unknown kind 0x%02x" % kind)
        except ModelError as error:
            errors.append("line %d: %s" % (line_number, error))
    close_segment()
    if not ended:
        errors.append("%s: no END record" % path)
    return errors, totals


# Hand-computed cases

def selftest():
    """Compare the model with outcomes worked out by hand."""
    failures = []
    counts = [0]

    def show(value):
        if isinstance(value, int):
            return "0x%x" % value
        return "(%s)" % ", ".join(show(item) for item in value)

    def expect(name, got, want):
        counts[0] += 1
        status = "ok" if got == want else "FAIL"
        print("selftest %-44s %s" % (name, status))
        if got != want:
            failures.append("%s: got %s, want %s" % (name, show(got), show(want)))

    # Set index of opclass 3, pointer 0x1235, memory 0x00ff, value 0:
    # bank 01 ^ 11 = 2; row 0xff ^ 0x00 ^ 0 ^ 0 ^ 0x8d ^ {000, 00011} = 0x71
    expect("rule set of a load key", rule_set(make_key(3, 0x1235, 0x00FF, 0)), (2, 0x71))

    # Disabled: loads return the memory tag, stores write their value tag
    unit = TagCheckUnit()
    unit.start_segment()
    unit.line_fill(5, [0x1000 + slot for slot in range(8)])
    expect("disabled load", unit.check(Check(0, 0x02B, 3, 0xAAAA, 0x7777, 1)), (0x1003, 0))
    expect("disabled store", unit.check(Check(2, 0x02B, 3, 0xAAAA, 0x2222, 2)), (0x2222, 0))
    expect("disabled load after store", unit.check(Check(1, 0x02B, 3, 0xAAAA, 0, 3)), (0x2222, 0))
    expect("evict after store", unit.evict(5)[2:4], [0x1002, 0x2222])

    # Enforce mode: a faulting store keeps the old memory tag
    unit = TagCheckUnit()
    unit.start_segment()
    unit.configure(1, 0)
    unit.line_fill(0, [0x0011] * 8)
    unit.add_rule(make_key(4, 0x0001, 0x0011, 0x0022), 0x0033, 1)
    unit.add_rule(make_key(1, 0x0001, 0x0011, 0), 0x0044, 0)
    expect("enforce faulting store", unit.check(Check(2, 0x006, 4, 0x0001, 0x0022, 4)), (0x0033, 1))
    expect("enforce load after faulting store", unit.check(Check(0, 0x006, 1, 0x0001, 0x5555, 5)),
           (0x0044, 0))

    # Record mode: the same store reports no fault and writes the result tag
    unit.configure(1, 1)
    unit.add_rule(make_key(1, 0x0001, 0x0033, 0), 0x0055, 1)
    expect("record faulting store", unit.check(Check(2, 0x006, 4, 0x0001, 0x0022, 6)), (0x0033, 0))
    expect("record load sees new tag", unit.check(Check(0, 0x006, 1, 0x0001, 0, 7)), (0x0055, 0))

    # A key without a RULE record is an error
    try:
        unit.check(Check(1, 0x007, 9, 0x0001, 0, 8))
        expect("missing rule is reported", False, True)
    except ModelError:
        expect("missing rule is reported", True, True)

    # Records survive an encode and decode
    checks = [Check(0, 0xABC, 0x1F, 0xFFFF, 0x1234, 63), Check(2, 0x001, 2, 3, 0xBEEF, 9)]
    decoded = decode_request(int(encode_request(checks), 16) & ((1 << 184) - 1))
    expect("request record round trip",
           [(c.lane, c.word, c.opclass, c.ptr_tag, c.val_tag, c.ident) for c in decoded],
           [(0, 0xABC, 0x1F, 0xFFFF, 0x1234, 63), (2, 0x001, 2, 3, 0xBEEF, 9)])

    for failure in failures:
        print("selftest failure: %s" % failure)
    print("%d passed, %d failed" % (counts[0] - len(failures), len(failures)))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Tag check unit reference model")
    parser.add_argument("cases", nargs="*", help="case files to check against the model")
    parser.add_argument("--selftest", action="store_true",
                        help="run the model on hand-computed cases")
    parser.add_argument("--quiet", action="store_true", help="print only the summary")
    options = parser.parse_args()
    if not options.selftest and not options.cases:
        parser.error("give a case file or --selftest")

    ok = True
    if options.selftest:
        ok = selftest() and ok
    for path in options.cases:
        print("checking %s" % path)
        try:
            errors, totals = check_case_file(path, verbose=not options.quiet)
        except (OSError, ModelError) as error:
            errors, totals = [str(error)], [0, 0, 0]
        for error in errors:
            print("error: %s" % error)
        print("%s: %d segments, %d checks, %d evicts, %d errors"
              % (path, totals[0], totals[1], totals[2], len(errors)))
        ok = ok and not errors
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
