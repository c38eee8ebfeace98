#!/usr/bin/env python3
# Directed case checker

import argparse
import json
import sys
from pathlib import Path

import cfe_frames
import cfe_model

REPOSITORY = Path(__file__).resolve().parent.parent
FRAME_OPTIONS = {
    "tv": "tv", "ptime": "ptime", "format": "format_code", "vlan": "vlan",
    "second_vlan": "second_vlan", "ethertype": "ethertype", "subtype": "subtype", "sv": "sv",
    "stream_data_length": "stream_data_length", "pad_to": "pad_to", "pad_byte": "pad_byte",
    "cut": "cut", "bad_fcs": "bad_fcs",
}
FRAME_FLAGS = ("xgmii_error", "abort", "overflow", "close_pending", "pool_drop")
NUMBER_OPTIONS = ("ptime", "format", "vlan", "second_vlan", "ethertype", "subtype", "pad_byte")
FRAME_FIELDS = set(FRAME_OPTIONS) | set(FRAME_FLAGS) | {"port", "now", "stream_id", "seq", "payload"}
EVENT_FIELDS = {"port", "now", "age_out"}


class CaseError(Exception):
    pass


def number(value):
    if isinstance(value, bool):
        raise CaseError(f"expected a number, found {value!r}")
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        return int(value, 0)
    raise CaseError(f"expected a number, found {value!r}")


def read_tables(case):
    tables = {}
    for row in case.get("streams", []):
        entry = cfe_model.StreamEntry(number(row["stream_id"]), number(row["format"]),
                                      bool(row.get("enable", True)))
        tables.setdefault(int(row["port"]), {})[int(row["entry"])] = entry
    return tables


def read_traffic(case, default_now):
    traffic = []
    for item in case["traffic"]:
        port = int(item["port"])
        now = number(item.get("now", default_now))

        # Take an event as stated
        if "age_out" in item:
            unknown = set(item) - EVENT_FIELDS
            if unknown:
                raise CaseError(f"unknown event fields {sorted(unknown)}")
            traffic.append((port, cfe_model.AgeOut(int(item["age_out"]), now)))
            continue

        # Build the frame from its fields
        unknown = set(item) - FRAME_FIELDS
        if unknown:
            raise CaseError(f"unknown frame fields {sorted(unknown)}")
        options = {}
        for name, argument in FRAME_OPTIONS.items():
            if name in item:
                value = item[name]
                options[argument] = number(value) if name in NUMBER_OPTIONS else value
        data = cfe_frames.build_frame(number(item["stream_id"]), int(item["seq"]),
                                      cfe_frames.payload_bytes(item["payload"]), **options)
        flags = {name: bool(item.get(name, False)) for name in FRAME_FLAGS}
        traffic.append((port, cfe_model.Frame(data, now, **flags)))
    return traffic


def describe(record):
    return f"port {record.port} entry {record.entry} seq {record.seq}"


def compare_records(port, produced, expected, problems):
    if len(produced) != len(expected):
        problems.append(f"port {port}: {len(produced)} records, expected {len(expected)}")
    for index, (record, want) in enumerate(zip(produced, expected)):
        fields = {
            "entry": (record.entry, int(want["entry"])),
            "seq": (record.seq, int(want["seq"])),
            "length": (record.length, int(want["length"])),
            "lost": (record.lost, int(want["lost"])),
            "tv": (record.tv, bool(want.get("tv", True))),
            "late": (record.late, bool(want.get("late", False))),
            "early": (record.early, bool(want.get("early", False))),
            "payload": (record.payload, cfe_frames.payload_bytes(want["payload"])),
        }
        for name in ("ptime", "key"):
            if name in want:
                fields[name] = (getattr(record, name), number(want[name]))
        for name, (found, value) in fields.items():
            if found != value:
                shown = (found.hex(), value.hex()) if name == "payload" else (found, value)
                problems.append(f"port {port} record {index} ({describe(record)}): "
                                f"{name} {shown[0]}, expected {shown[1]}")


def compare_counters(group, produced, expected, names, problems):
    for port in range(cfe_model.PORTS):
        want = expected.get(str(port), {})
        unknown = set(want) - set(names)
        if unknown:
            raise CaseError(f"unknown {group} counters {sorted(unknown)}")
        for name in names:
            if produced[port][name] != int(want.get(name, 0)):
                problems.append(f"port {port} {name} {produced[port][name]}, "
                                f"expected {int(want.get(name, 0))}")


def check_case(path):
    case = json.loads(path.read_text())
    expect = case["expect"]
    result = cfe_model.run(read_tables(case), read_traffic(case, case.get("now", 0)),
                           number(case.get("max_transit", cfe_model.DEFAULT_MAX_TRANSIT)))
    problems = []

    # Compare release order per port
    expected_records = {port: [] for port in range(cfe_model.PORTS)}
    for want in expect["records"]:
        expected_records[int(want["port"])].append(want)
    for port in range(cfe_model.PORTS):
        compare_records(port, result.records[port], expected_records[port], problems)

    # Compare counters, absent ones being zero
    compare_counters("port", result.port_counters, expect.get("port_counters", {}),
                     cfe_model.PORT_COUNTERS, problems)
    compare_counters("top", result.top_counters, expect.get("top_counters", {}),
                     cfe_model.TOP_COUNTERS, problems)

    # Compare the merged order when stated
    if "merge_order" in expect:
        found = [[record.port, record.entry, record.seq] for record in cfe_model.merge_order(result)]
        wanted = [[int(value) for value in row] for row in expect["merge_order"]]
        if found != wanted:
            problems.append(f"merge order {found}, expected {wanted}")

    count = sum(len(records) for records in result.records.values())
    return count, problems


def run_cases(folder, verdicts=("pass", "FAIL")):
    paths = sorted(folder.glob("case_*.json"))
    if not paths:
        print(f"no case found in {folder}")
        return None
    passed = failed = 0
    for path in paths:
        try:
            count, problems = check_case(path)
        except (CaseError, KeyError, ValueError, TypeError, AttributeError) as error:
            print(f"{path.stem}: cannot read case ({type(error).__name__}: {error})")
            failed += 1
            continue
        if problems:
            print(f"{path.stem}: {verdicts[1]}")
            for problem in problems:
                print(f"    {problem}")
            failed += 1
        else:
            print(f"{path.stem}: {verdicts[0]} ({count} records)")
            passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--self-test", action="store_true",
                        help="expect every case in tests/cases/bad to fail")
    arguments = parser.parse_args()

    # Check that the checker rejects wrong cases
    if arguments.self_test:
        folder = REPOSITORY / "tests" / "cases" / "bad"
        print(f"self-test on {folder}")
        counts = run_cases(folder, ("accepted, wrongly", "rejected as expected"))
        if counts is None:
            return 1
        passed, failed = counts
        # Count a rejected wrong case as a pass
        print(f"self-test: {failed} passed, {passed} failed")
        return 0 if passed == 0 else 1

    # Check the directed cases
    print(f"checking cases in {arguments.cases}")
    counts = run_cases(arguments.cases)
    if counts is None:
        return 1
    passed, failed = counts
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
