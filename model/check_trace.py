#!/usr/bin/env python3
# ============================================================================
# check_trace.py : replay a testbench trace through the reference model
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cacique_model import Block, registers, trace  # noqa: E402

TRACE_LINE = re.compile(r"^\s*TRACE(\s|$)")
CYCLE_KINDS = ("REQ", "RSP", "PAY")

# Edges the model may run past the last line to finish work it still owes
DRAIN_EDGES = 256


class Checker:

    def __init__(self, revision, monitors):
        self.block = Block(revision, monitors)
        self.passed = 0
        self.failed = 0
        self.edge_lines = []
        self.ended = False
        self.seen = 0

    def fail(self, number, message):
        self.failed += 1
        print(f"FAIL line {number}: {message}")

    def count(self, number, result):
        passed, message = result
        if passed:
            self.passed += 1
        else:
            self.fail(number, message)

    # ------------------------------------------------------------------------
    # Lines
    # ------------------------------------------------------------------------

    def line(self, number, text):
        self.seen += 1
        try:
            line = trace.parse(text, number)
        except trace.TraceError as error:
            self.fail(number, f"unparsed TRACE line ({error}): {text.strip()}")
            return
        if self.ended:
            self.fail(number, "TRACE line after TRACE END")
            return
        if line.kind in CYCLE_KINDS:
            if self.edge_lines and line.cycle != self.edge_lines[0].cycle:
                self.flush()
            if line.cycle <= self.block.cycle:
                self.fail(number, f"edge {line.cycle} comes after edge {self.block.cycle}")
                return
            self.edge_lines.append(line)
            return
        self.flush()
        if line.kind == "RING":
            applied = self.ring_edges(number, line)
            problems = self.block.ring(bool(line.write), line.addr, line.data, line.status, applied)
            for problem in problems:
                self.fail(number, problem)
            if not problems:
                self.passed += 1
        elif line.kind == "RESET":
            if line.domain == "core":
                self.block.reset_core()
                self.block.core_resets += 1
        elif line.kind == "TIMING":
            self.block.loose = bool(line.loose)
        else:
            self.end(number)

    def ring_edges(self, number, line):
        """Run the edges up to the frame's answer, which carry no transfer.

        A write marked early took effect in the testbench at the edge where
        the last byte went in, and one with `applied` after that edge, so the
        model takes it there too. Either needs the trace to show no transfer
        after that edge before the frame's line.
        """
        values = line.values
        applied = None
        if "cycle" not in values:
            return applied
        if "opened" in values:
            self.block.advance_to(values["opened"] + 1)
            edge = values.get("applied", values["opened"] if values.get("early") else None)
            if edge is not None and line.write:
                if self.block.cycle > edge:
                    self.fail(number, f"write applied after edge {edge}, but the trace already ran to edge "
                                      f"{self.block.cycle}")
                self.block.advance_to(edge + 1)
                applied = self.block.register_write(line.addr, line.data)
        self.block.advance_to(values["cycle"] + 1)
        return applied

    def flush(self):
        if not self.edge_lines:
            return
        lines = self.edge_lines
        self.edge_lines = []
        cycle = lines[0].cycle
        responses = [(line.port, line.tag, line.prior) for line in lines if line.kind == "RSP"]
        payloads = [(line.emitter, line.address, line.data) for line in lines if line.kind == "PAY"]
        requests = [(line.port, line.index, line.op, line.operand, line.tag)
                    for line in lines if line.kind == "REQ"]
        numbers = ([line.number for line in lines if line.kind == "RSP"]
                   + [line.number for line in lines if line.kind == "PAY"]
                   + [line.number for line in lines if line.kind == "REQ"])
        self.block.advance_to(cycle)
        results = self.block.edge(cycle, responses, payloads, requests)
        for number, result in zip(numbers, results):
            self.count(number, result)

    # ------------------------------------------------------------------------
    # End of run
    # ------------------------------------------------------------------------

    def end(self, number):
        self.ended = True
        block = self.block
        for _ in range(DRAIN_EDGES):
            if block.idle():
                break
            block.edge(block.cycle + 1)
        for port in range(len(block.answers)):
            waiting = len(block.answers[port]) + len(block.inputs[port])
            if waiting:
                self.fail(number, f"port {port} has {waiting} responses the trace never showed")
        for emitter in block.emitters:
            owed = sum(monitor.owed for monitor in block.monitors if monitor.emitter == emitter.number)
            buffered = len(emitter.buffer) + (emitter.in_flight is not None)
            if owed or buffered or emitter.monitor is not None:
                self.fail(number, f"emitter {emitter.number} still holds {buffered} payload writes "
                                  f"and {owed} owed lists that the trace never showed")

    def finish(self):
        self.flush()
        if self.seen == 0:
            self.fail(0, "no TRACE lines")
        elif not self.ended:
            self.fail(0, "no TRACE END line, so the trace is incomplete")


def main():
    parser = argparse.ArgumentParser(description="Check a Cacique-SYNC testbench trace against the reference model.")
    parser.add_argument("trace", nargs="?", default="-", help="simulation log, or - for standard input")
    parser.add_argument("--revision", choices=("base", "final"), default="base")
    parser.add_argument("--monitors", type=int, default=32)
    arguments = parser.parse_args()

    checker = Checker(arguments.revision, arguments.monitors)
    source = sys.stdin if arguments.trace == "-" else open(arguments.trace, encoding="utf-8")
    with source:
        for number, text in enumerate(source, start=1):
            if TRACE_LINE.match(text):
                checker.line(number, text)
    checker.finish()
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
