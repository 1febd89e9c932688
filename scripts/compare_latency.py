#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

REG_CTRL = 0x0001
HEADER = "trace ivanhoe_tre"

RESULT_LINE = re.compile(r"res (\d+) ([0-9a-fxz]{16}) ([01xz])")
ACCESS_LINE = re.compile(r"cfg (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) ([wr]) ([0-9a-fxz]{4}) ([0-9a-fxz]{8}) ([01xz]) "
                         r"([0-9a-fxz]{8})")
END_LINE = re.compile(r"end (\d+) (\d+)")


class TraceError(Exception):
    pass


@dataclass(frozen=True)
class Beat:
    cycle: int
    data: str
    last: str


@dataclass(frozen=True)
class Access:
    request_cycle: int
    ack_cycle: int
    request_edge: int
    ack_edge: int
    drop_edge: int
    idle_edge: int
    kind: str
    address: str
    write_data: str
    error: str
    read_data: str

    def value(self):
        return (self.kind, self.address, self.write_data, self.error, self.read_data)

    def edges(self):
        return (self.ack_edge - self.request_edge, self.drop_edge - self.ack_edge, self.idle_edge - self.drop_edge)

    def starts(self):
        return (self.kind == "w" and self.address == f"{REG_CTRL:04x}" and self.error == "0"
                and self.write_data[-1] in "13579bdf")

    def describe(self):
        access = "write of 0x" + self.write_data if self.kind == "w" else "read"
        answer = "refused" if self.error == "1" else f"rdata 0x{self.read_data}"
        return f"{access} to 0x{self.address}, {answer}"


@dataclass
class Acquisition:
    index: int
    anchor: int
    records: list


@dataclass
class Trace:
    path: str
    lines: list
    beats: list
    accesses: list
    acquisitions: list


def read_trace(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    lines = text.splitlines()
    if not lines:
        raise TraceError(f"{path}: empty trace")
    if lines[0] != HEADER:
        raise TraceError(f"{path}:1: not a port trace, the first line is {lines[0]!r}")

    beats = []
    accesses = []
    ended = False
    for number, line in enumerate(lines[1:], 2):
        if ended:
            raise TraceError(f"{path}:{number}: line after the end line: {line!r}")
        if match := RESULT_LINE.fullmatch(line):
            beats.append(Beat(int(match[1]), match[2], match[3]))
        elif match := ACCESS_LINE.fullmatch(line):
            accesses.append(Access(*map(int, match.groups()[:6]), *match.groups()[6:]))
        elif END_LINE.fullmatch(line):
            ended = True
        else:
            raise TraceError(f"{path}:{number}: unparsed line: {line!r}")
    if not ended:
        raise TraceError(f"{path}: no end line, the run stopped before the bench finished")
    if not beats:
        raise TraceError(f"{path}: no result beats")

    return Trace(path, lines, beats, accesses, acquisitions(path, beats, accesses))


# Each accepted START gives a start record and then a result record, so records are paired with the
# STARTs in order. Cycles count from the clk_core cycle in which the START request is first seen,
# since the request is stimulus and its acknowledge comes after the start record.
def acquisitions(path, beats, accesses):
    records = []
    record = []
    for beat in beats:
        record.append(beat)
        if beat.last == "1":
            records.append(record)
            record = []
    if record:
        raise TraceError(f"{path}: the last record stops after {len(record)} beats without res_last")

    starts = [access for access in accesses if access.starts()]
    if not starts:
        raise TraceError(f"{path}: no accepted START")
    if len(records) != 2 * len(starts):
        raise TraceError(f"{path}: {len(records)} records for {len(starts)} accepted STARTs, where each START "
                         f"gives a start record and a result record")
    return [Acquisition(k, start.request_cycle, records[2 * k:2 * k + 2]) for k, start in enumerate(starts)]


def compare(reference, grade, offset):
    differences = []

    # result beats
    if len(reference.beats) != len(grade.beats):
        differences.append(f"{len(reference.beats)} result beats in the reference, {len(grade.beats)} in the grade")
    if len(reference.acquisitions) != len(grade.acquisitions):
        differences.append(f"{len(reference.acquisitions)} acquisitions in the reference, "
                           f"{len(grade.acquisitions)} in the grade")
    for expected_acquisition, acquisition in zip(reference.acquisitions, grade.acquisitions):
        reference_anchor = expected_acquisition.anchor
        anchor = acquisition.anchor
        where = (f"acquisition {acquisition.index} (START requested in cycle {reference_anchor} of the reference, "
                 f"{anchor} of the grade)")
        for kind, shift, expected_record, record in zip(("start record", "result record"), (0, offset),
                                                        expected_acquisition.records, acquisition.records):
            if len(expected_record) != len(record):
                differences.append(f"{where}, {kind}: {len(expected_record)} beats in the reference, "
                                   f"{len(record)} in the grade")
            for n, (expected, beat) in enumerate(zip(expected_record, record)):
                expected_at = expected.cycle - reference_anchor + shift
                at = beat.cycle - anchor
                if (expected.data, expected.last) != (beat.data, beat.last):
                    differences.append(f"{where}, {kind} beat {n}: 0x{beat.data} res_last {beat.last} in the grade, "
                                       f"0x{expected.data} res_last {expected.last} in the reference")
                if at != expected_at:
                    differences.append(f"{where}, {kind} beat {n}: taken {at} cycles after the START request in "
                                       f"the grade, {expected_at} expected ({expected.cycle - reference_anchor} in the "
                                       f"reference, offset {shift})")

    # register accesses
    if len(reference.accesses) != len(grade.accesses):
        differences.append(f"{len(reference.accesses)} register accesses in the reference, "
                           f"{len(grade.accesses)} in the grade")
    for n, (expected, access) in enumerate(zip(reference.accesses, grade.accesses)):
        if expected.value() != access.value():
            differences.append(f"register access {n}: {access.describe()} in the grade, {expected.describe()} in "
                               f"the reference")
        elif expected.edges() != access.edges():
            differences.append(f"register access {n} ({access.describe()}): clk_cfg edges from the request to "
                               f"the acknowledge, the request's drop and the release "
                               f"{'/'.join(map(str, access.edges()))} in the grade, "
                               f"{'/'.join(map(str, expected.edges()))} in the reference")

    # without an offset both runs must be the same to the cycle, the stimulus included
    if offset == 0 and not differences:
        for number, (expected, line) in enumerate(zip(reference.lines, grade.lines), 1):
            if expected != line:
                differences.append(f"line {number}: {line!r} in the grade, {expected!r} in the reference")
                break
        else:
            if len(reference.lines) != len(grade.lines):
                differences.append(f"{len(reference.lines)} lines in the reference, {len(grade.lines)} in the grade")

    return differences


def count(items, noun):
    return f"{len(items)} {noun}" + ("" if len(items) == 1 else "es" if noun.endswith("s") else "s")


def main():
    parser = argparse.ArgumentParser(
        description="compare the port traces of a grade's run with those of the reference run, pair by pair")
    parser.add_argument("traces", nargs="+", metavar="REFERENCE GRADE",
                        help="pairs of traces, each named by the reference file's stem")
    parser.add_argument("--offset", type=int, default=0,
                        help="clk_core cycles by which every result record of the grade is later (default 0)")
    args = parser.parse_args()
    if len(args.traces) % 2:
        parser.error("traces come in pairs: REFERENCE GRADE")

    failed = 0
    pairs = list(zip(args.traces[0::2], args.traces[1::2]))
    for reference_path, grade_path in pairs:
        name = Path(reference_path).stem
        try:
            reference = read_trace(reference_path)
            grade = read_trace(grade_path)
        except TraceError as error:
            print(f"{name}: cannot compare: {error}")
            failed += 1
            continue

        differences = compare(reference, grade, args.offset)
        summary = (f"{count(reference.beats, 'result beat')} in {count(reference.acquisitions, 'acquisition')}, "
                   f"{count(reference.accesses, 'register access')}")
        if differences:
            print(f"{name}: {summary}, {count(differences, 'difference')} with result offset {args.offset}")
            print(f"{name}: first difference: {differences[0]}")
            failed += 1
        else:
            same = ", the traces identical" if args.offset == 0 else ""
            print(f"{name}: {summary}, equal with result offset {args.offset}{same}")

    if failed:
        print(f"LATENCY FAIL: {failed} of {len(pairs)} runs differ or cannot be compared")
        return 1
    print(f"LATENCY PASS: {len(pairs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
