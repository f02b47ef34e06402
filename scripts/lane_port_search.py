#!/usr/bin/env python3
import argparse
import multiprocessing
import sys
import time

# lane inputs of one cycle
NONE = 0
PIXEL = 1
LINE = 2
FRAME = 3

# length of the line before a pixel's line, within its frame
PREVIOUS_NONE = 0
PREVIOUS_SHORT = 1
PREVIOUS_WORD = 2
PREVIOUS_LONG = 3

# whether the interface lets a pixel lose its fetch
ALLOWED = 0
DEFERRED = 1
FIRST_LINE = 2
AFTER_WORD_LINE = 3
AFTER_LONG_LINE = 4
LINE_NOT_LAST = 5

CONTEXTS = {
    FIRST_LINE: "a line of three or more pixels that opens its frame",
    AFTER_WORD_LINE: "a line of three or more pixels after a line of 17, 33 or 49 pixels, with an origin other than 0",
    AFTER_LONG_LINE: "a line of three or more pixels after a line of three or more pixels",
    LINE_NOT_LAST: "the last pixel of a line of 17, 33 or 49 pixels that another line of its frame follows",
}

CAUSES = ("read", "frame", "order")
CAUSE_TEXT = {
    "read": "a template read that has waited four cycles takes the port",
    "frame": "the frame-start rule drops the leftover",
    "order": "the leftover of telltale 2m goes first",
}
CAUSE_SHORT = {
    "read": "by a waiting read",
    "frame": "by the frame-start rule",
    "order": "behind the other leftover",
}

TELLTALES = ("2m", "2m+1")
WAIT_LIMIT = 64

# state fields, in tuple order
(COPY, SEEN, VALID, X, ROWS, START, PREVIOUS, REQUEST, MATCH_START, MATCH_SHORT, MATCH_TAG, PENDING, PENDING_SHORT,
 PENDING_TAG, READ, WAITED, WAIT, DEFERRED_DROP, LINE_LENGTH, RUN, READ_GAP) = range(21)

RESET = (NONE, 0, 0, 0, 0, 0, PREVIOUS_NONE, 0, 0, 0, ALLOWED, 0, 0, ALLOWED, 0, 0, 0, 0, 0, 0, 0)


class Lane:
    def __init__(self, origin_a, origin_b, release, three_pixel_lines=False, read_gap=0):
        self.origins = (origin_a, origin_b)
        self.release = release
        self.three_pixel_lines = three_pixel_lines
        self.read_gap = read_gap
        self.both_zero = origin_a == 0 and origin_b == 0

        # The column is held at the cap, because no word of either rectangle starts there or beyond, and a line
        # of 50 pixels or more is not told apart from a longer one.
        self.cap = max(origin_a, origin_b) + 49
        self.fetches = []
        for x in range(self.cap + 1):
            bits = 0
            for telltale, origin in enumerate(self.origins):
                if origin <= x < origin + 64 and (x - origin) % 16 == 0:
                    bits |= 1 << telltale
            self.fetches.append(bits)

    def length_class(self, x):
        if x <= 1:
            return PREVIOUS_SHORT
        if self.both_zero and x in (16, 32, 48):
            return PREVIOUS_WORD
        return PREVIOUS_LONG

    def class_column(self, length):
        return {PREVIOUS_SHORT: 0, PREVIOUS_WORD: 16, PREVIOUS_LONG: self.cap}[length]

    def pixel_tag(self, x, previous, short, copy, lane):
        if short or previous == PREVIOUS_SHORT or (self.both_zero and previous == PREVIOUS_WORD):
            return ALLOWED

        # the last pixel of a line of 17, 33 or 49 may lose its fetch only where it ends its frame
        if self.both_zero and x in (16, 32, 48) and copy != PIXEL:
            if copy == FRAME:
                return ALLOWED
            if copy == LINE:
                return LINE_NOT_LAST
            if lane == FRAME:
                return ALLOWED
            if lane == LINE:
                return LINE_NOT_LAST
            return DEFERRED

        if previous == PREVIOUS_NONE:
            return FIRST_LINE
        if previous == PREVIOUS_WORD:
            return AFTER_WORD_LINE
        return AFTER_LONG_LINE

    @staticmethod
    def resolve(tag, lane):
        if tag != DEFERRED or lane == NONE:
            return tag
        return ALLOWED if lane == FRAME else LINE_NOT_LAST

    def inputs(self, state):
        copy = state[COPY]
        kinds = [NONE, LINE, FRAME]
        if copy != NONE:
            kinds.append(PIXEL)
        if self.three_pixel_lines and 0 < state[LINE_LENGTH] < 3:
            kinds = [PIXEL]

        # rows are chosen when a line start reaches the position stage
        row_choices = (0, 1, 2, 3) if copy >= LINE and (state[SEEN] or copy == FRAME) else (0,)
        reads = (0,) if state[READ] or state[READ_GAP] else (0, 1)
        for kind in kinds:
            for rows in row_choices:
                for read in reads:
                    yield kind, rows, read

    def step(self, state, kind, rows, read_arrives):
        (copy, seen, valid, x, line_rows, start, previous, request, match_start, match_short, match_tag, pending,
         pending_short, pending_tag, read, waited, wait, deferred_drop, line_length, run, read_gap) = state
        events = []

        # shortness look-ahead and the fetches of the pixel at the position stage
        copy_ends = copy != PIXEL
        lane_ends = kind != PIXEL
        position_short = (copy_ends or lane_ends) if x == 0 else (x == 1 and copy_ends)
        position_request = self.fetches[x] & line_rows if valid else 0
        if position_request:
            position_tag = self.pixel_tag(x, previous, position_short, copy, kind)
        else:
            position_short = False
            position_tag = ALLOWED

        # read port arbitration
        request_any = request != 0
        if self.release:
            kept = 0 if match_start else pending
            pending_any = kept != 0
            urgent = read and waited == 3
        else:
            kept = 0 if match_start and request == 3 else pending
            pending_any = kept != 0
            urgent = (read and waited == 3 and (not pending_any or pending_short)
                      and (not request_any or match_short))
        grant_pending = 0
        if not urgent:
            grant_pending = 1 if kept & 1 else kept & 2
        grant_request = 0
        if not urgent and not pending_any:
            grant_request = 1 if request & 1 else request & 2
        drop = pending & ~grant_pending
        wanted = read or read_arrives
        grant_read = urgent or (wanted and not pending_any and not request_any)

        # drops against the interface's list
        next_deferred = 0
        for telltale in (0, 1):
            if not drop >> telltale & 1:
                continue
            if urgent and kept >> telltale & 1:
                cause = "read"
            elif not kept >> telltale & 1:
                cause = "frame"
            else:
                cause = "order"
            tag = self.resolve(pending_tag, kind)
            if tag == DEFERRED:
                next_deferred = max(next_deferred, 1 + CAUSES.index(cause) * 2 + telltale)
            elif tag != ALLOWED:
                events.append(("drop", telltale, cause, tag))
        if deferred_drop:
            if kind == LINE:
                code = deferred_drop - 1
                events.append(("drop", code % 2, CAUSES[code // 2], LINE_NOT_LAST))
            elif kind == NONE:
                next_deferred = max(next_deferred, deferred_drop)

        # template read and its wait
        if grant_read:
            events.append(("wait", wait if read else 0))
        next_read = wanted and not grant_read
        if read and not grant_read:
            next_waited = (waited + 1) % 4 if self.release else min(waited + 1, 3)
        else:
            next_waited = 0
        next_wait = 0
        if next_read:
            next_wait = wait + 1 if read else 1
            if next_wait >= WAIT_LIMIT:
                events.append(("unbounded", next_wait))
                next_wait = WAIT_LIMIT
        next_read_gap = self.read_gap if grant_read else max(read_gap - 1, 0)

        # consecutive cycles of fetches
        next_run = 0
        if self.three_pixel_lines:
            next_run = run + 1 if grant_pending or grant_request else 0
            events.append(("run", next_run))

        # match stage
        next_pending = request & ~grant_request
        next_pending_short = match_short if next_pending else 0
        next_pending_tag = self.resolve(match_tag, kind) if next_pending else ALLOWED

        # position stage
        next_valid = copy != NONE and (seen or copy == FRAME)
        next_seen = seen or copy == FRAME
        next_start = copy == FRAME
        if copy >= LINE:
            next_x = 0
            next_previous = PREVIOUS_NONE if copy == FRAME else self.length_class(x)
            next_rows = rows
        elif copy == PIXEL:
            next_x = min(x + 1, self.cap)
            next_previous = previous
            next_rows = line_rows
        else:
            # In blanking only the length of the line that ended matters, since the next pixel starts a line.
            next_x = self.class_column(self.length_class(x))
            next_previous = PREVIOUS_NONE
            next_rows = 0
        if not next_seen:
            next_x = 0
            next_previous = PREVIOUS_NONE
            next_rows = 0

        next_line_length = 0
        if self.three_pixel_lines:
            if kind == PIXEL:
                next_line_length = min(line_length + 1, 3)
            elif kind != NONE:
                next_line_length = 1

        next_state = (kind, int(next_seen), int(next_valid), next_x, next_rows, int(next_start), next_previous,
                      position_request, start, int(position_short), position_tag, next_pending,
                      next_pending_short, next_pending_tag, int(next_read), next_waited, next_wait, next_deferred,
                      next_line_length, next_run, next_read_gap)
        return next_state, events, (grant_pending, grant_request, drop, grant_read, urgent)


def encode(kind, rows, read):
    return kind | rows << 2 | read << 4


def decode(code):
    return code & 3, code >> 2 & 3, code >> 4 & 1


def path_to(parent, state, code):
    codes = [code]
    while parent[state] is not None:
        state, previous_code = parent[state]
        codes.append(previous_code)
    codes.reverse()
    return codes


def search(origin_a, origin_b, release, three_pixel_lines, read_gap, state_limit):
    lane = Lane(origin_a, origin_b, release, three_pixel_lines, read_gap)
    parent = {RESET: None}
    frontier = [RESET]
    drops = {}
    longest_wait = (-1, None)
    unbounded = None
    longest_run = (0, None)

    # breadth first, so the first transition to show an event ends a shortest trace
    while frontier:
        following = []
        for state in frontier:
            for kind, rows, read in lane.inputs(state):
                next_state, events, _ = lane.step(state, kind, rows, read)
                code = encode(kind, rows, read)
                for event in events:
                    name = event[0]
                    if name == "drop":
                        if event[1:] not in drops:
                            drops[event[1:]] = (state, code)
                    elif name == "wait":
                        if event[1] > longest_wait[0]:
                            longest_wait = (event[1], (state, code))
                    elif name == "unbounded":
                        if unbounded is None:
                            unbounded = (state, code)
                    elif name == "run":
                        if event[1] > longest_run[0]:
                            longest_run = (event[1], (state, code))
                if next_state not in parent:
                    parent[next_state] = (state, code)
                    following.append(next_state)
        if len(parent) > state_limit:
            raise RuntimeError(f"origins {origin_a} and {origin_b}: more than {state_limit} states")
        frontier = following

    def trace(found):
        return None if found is None else path_to(parent, *found)

    return {
        "origins": (origin_a, origin_b),
        "states": len(parent),
        "drops": {key: trace(found) for key, found in drops.items()},
        "wait": (longest_wait[0], trace(longest_wait[1])),
        "unbounded": trace(unbounded),
        "run": (longest_run[0], trace(longest_run[1])),
    }


def search_job(job):
    return search(*job)


def replay(options, origins, three_pixel_lines, codes):
    lane = Lane(*origins, options.release_1_9, three_pixel_lines, options.read_gap)
    state = RESET
    pixels = []
    frame = -1
    line = -1
    x = 0
    steps = []
    for code in codes:
        kind, rows, read = decode(code)
        if kind == FRAME:
            frame += 1
            line = 0
            x = 0
        elif kind == LINE:
            line += 1
            x = 0
        elif kind == PIXEL:
            x += 1
        pixels.append((frame, line, x))
        state, _, grants = lane.step(state, kind, rows, read)
        steps.append((read, grants))
    return pixels, steps


def describe_inputs(codes):
    # rows are shown with their line start, although the search picks them a cycle later
    tokens = []
    for cycle, code in enumerate(codes):
        kind, _, read = decode(code)
        if kind in (LINE, FRAME):
            if cycle + 1 < len(codes):
                rows = decode(codes[cycle + 1])[1]
                shown = ("A" if rows & 1 else "-") + ("B" if rows & 2 else "-")
            else:
                shown = "??"
            token = ("F" if kind == FRAME else "L") + "[" + shown + "]"
        else:
            token = ".p"[kind]
        if read:
            token += "+R"
        tokens.append(token)

    runs = []
    for token in tokens:
        if runs and runs[-1][0] == token and token in (".", "p"):
            runs[-1][1] += 1
        else:
            runs.append([token, 1])
    return " ".join(token if count == 1 else f"{token}*{count}" for token, count in runs)


def line_lengths(codes):
    lengths = []
    for code in codes:
        kind = code & 3
        if kind in (LINE, FRAME):
            lengths.append(1)
        elif kind == PIXEL:
            lengths[-1] += 1
    return lengths


def report_trace(options, origins, codes, title, three_pixel_lines=False):
    pixels, steps = replay(options, origins, three_pixel_lines, codes)
    print(f"  {title}, origins X = {origins[0]} and {origins[1]}, {len(codes)} cycles")
    print(f"    inputs: {describe_inputs(codes)}")
    print(f"    line lengths: {line_lengths(codes)}")
    reads = [cycle for cycle, (read, _) in enumerate(steps) if read]
    if reads:
        print(f"    template reads reach the lane in cycles {reads}")

    port = []
    for _, (grant_pending, grant_request, _, grant_read, urgent) in steps:
        if grant_pending:
            port.append("AB"[grant_pending >> 1])
        elif grant_request:
            port.append("ab"[grant_request >> 1])
        elif grant_read:
            port.append("u" if urgent else "r")
        else:
            port.append(".")
    print(f"    port by cycle: {''.join(port)}")

    for cycle, (_, grants) in enumerate(steps):
        drop = grants[2]
        if drop:
            lost = " and ".join(TELLTALES[t] for t in (0, 1) if drop >> t & 1)
            frame, line, x = pixels[cycle - 4]
            print(f"    cycle {cycle}: the fetch of {lost} for pixel x = {x} of line {line} of frame {frame} "
                  f"(input in cycle {cycle - 4}) is dropped")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def listed(pairs, shown=12):
    text = " ".join(f"({a},{b})" for a, b in pairs[:shown])
    return text if len(pairs) <= shown else f"{text} and {len(pairs) - shown} more"


def parse_pair(text):
    try:
        first, second = (int(value) for value in text.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a pair of origins: {text!r}")
    if not (0 <= first <= 1983 and 0 <= second <= 1983):
        raise argparse.ArgumentTypeError(f"origin outside 0 to 1983: {text!r}")
    return first, second


def parse_arguments():
    parser = argparse.ArgumentParser(description="Search every input sequence of one template lane's read port.")
    parser.add_argument("--release-1.9", dest="release_1_9", action="store_true",
                        help="model the arbitration of release 1.9")
    parser.add_argument("--last-origin", type=int, default=17,
                        help="search every pair of origins X from 0 to this value (default 17)")
    parser.add_argument("--span", type=int, default=66,
                        help="also search every pair whose smaller origin is 0, 1 or 2 and whose origins differ by "
                             "at most this value (default 66)")
    parser.add_argument("--pair", type=parse_pair, action="append", default=[],
                        help="search only this pair X_A,X_B, repeatable")
    parser.add_argument("--read-gap", type=int, default=0,
                        help="cycles after a read is served before the next read can reach the lane (default 0)")
    parser.add_argument("--no-fetch-runs", action="store_true",
                        help="leave out the search with lines of three or more pixels")
    parser.add_argument("--traces", type=int, default=1, help="shortest traces shown for each kind of drop")
    parser.add_argument("--state-limit", type=int, default=4_000_000, help="states allowed for one search")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    if not 0 <= options.last_origin <= 1983:
        parser.error("--last-origin must lie from 0 to 1983")
    if not 0 <= options.span <= 1981:
        parser.error("--span must lie from 0 to 1981")
    if not 0 <= options.read_gap <= 64:
        parser.error("--read-gap must lie from 0 to 64")
    if options.traces < 0:
        parser.error("--traces must not be negative")
    if options.state_limit < 1:
        parser.error("--state-limit must be positive")
    if not 1 <= options.jobs <= 4:
        parser.error("--jobs must lie from 1 to 4")
    return options


# A pair whose smaller origin is 3 or more shows no drop, wait or fetch run that the pair moved one pixel left does
# not, because the moved pair only loses idle pixels, and so does a pair whose origins differ by 52 or more against
# the pair whose larger origin is one less. The pairs beyond those needed are spot checks.
EXTRA_PAIRS = [(5, 37), (37, 5), (30, 93), (47, 111), (80, 80), (64, 64), (64, 65), (65, 64), (100, 37), (37, 100),
               (120, 200)]


def main():
    options = parse_arguments()
    if options.pair:
        pairs = list(dict.fromkeys(options.pair))
    else:
        pairs = [(a, b) for a in range(options.last_origin + 1) for b in range(options.last_origin + 1)]
        for low in (0, 1, 2):
            for high in range(low, low + options.span + 1):
                pairs += [(low, high), (high, low)]
        pairs = list(dict.fromkeys(pairs + EXTRA_PAIRS))
    rule = "release 1.9" if options.release_1_9 else "mended"
    started = time.monotonic()

    jobs = [(a, b, options.release_1_9, False, options.read_gap, options.state_limit) for a, b in pairs]
    if not options.no_fetch_runs:
        jobs += [(a, b, options.release_1_9, True, options.read_gap, options.state_limit) for a, b in pairs]
    with multiprocessing.Pool(options.jobs) as pool:
        results = pool.map(search_job, jobs, chunksize=1)
    elapsed = time.monotonic() - started
    main_results = results[:len(pairs)]
    run_results = results[len(pairs):]
    states = sum(result["states"] for result in results)
    print(f"{rule} rule: {counted(len(pairs), 'pair')} of origins, read gap {options.read_gap}, {states} states, "
          f"{elapsed:.1f} s")
    print("traces: F frame start, L line start, p pixel, . no pixel, [AB] line inside the rectangle of 2m (A) and "
          "2m+1 (B), +R a template read reaches the lane; port: a or b fetch of 2m or 2m+1, A or B its leftover, "
          "r read, u urgent read")

    # drops outside the interface's list
    kinds = {}
    for result in main_results:
        for key, codes in result["drops"].items():
            kinds.setdefault(key, []).append((len(codes), result["origins"], codes))
    causes = {}
    for key in sorted(kinds):
        telltale, cause, context = key
        found = sorted(kinds[key])
        origins = sorted(origin for _, origin, _ in found)
        causes.setdefault(cause, set()).update(origins)
        print(f"VIOLATION: telltale {TELLTALES[telltale]} loses a fetch of {CONTEXTS[context]}, because "
              f"{CAUSE_TEXT[cause]}, at {counted(len(found), 'pair')}: {listed(origins)}")
        for _, origin, codes in found[:options.traces]:
            report_trace(options, origin, codes, "shortest trace")

    # template read wait
    unbounded = [result for result in main_results if result["unbounded"] is not None]
    for result in unbounded:
        print(f"VIOLATION: a template read waits {WAIT_LIMIT} cycles or more at origins {result['origins']}")
        report_trace(options, result["origins"], result["unbounded"], "shortest trace")
    longest = max(main_results, key=lambda result: (result["wait"][0], -len(result["wait"][1] or [])))
    wait, codes = longest["wait"]
    at_longest = sorted(result["origins"] for result in main_results if result["wait"][0] == wait)
    print(f"longest read wait: {counted(wait, 'cycle')} from reaching the lane to its grant, at "
          f"{counted(len(at_longest), 'pair')}: {listed(at_longest)}")
    if codes:
        report_trace(options, longest["origins"], codes, "shortest trace")

    # fetch runs while every line has three or more pixels
    fetch_run = None
    if run_results:
        busiest = max(run_results, key=lambda result: (result["run"][0], -len(result["run"][1] or [])))
        fetch_run, codes = busiest["run"]
        run_wait = max(result["wait"][0] for result in run_results)
        print(f"lines of three or more pixels: at most {counted(fetch_run, 'consecutive cycle')} of fetches, "
              f"longest read wait {counted(run_wait, 'cycle')}")
        if codes:
            report_trace(options, busiest["origins"], codes, "shortest trace", three_pixel_lines=True)

    summary = f"{counted(len(pairs), 'pair')}, {states} states, longest read wait {counted(wait, 'cycle')}"
    if fetch_run is not None:
        summary += f", longest fetch run {counted(fetch_run, 'cycle')} with lines of three or more pixels"
    if kinds or unbounded:
        found = ", ".join(f"{CAUSE_SHORT[cause]} at {counted(len(causes[cause]), 'pair')}" for cause in CAUSES
                          if cause in causes)
        print(f"SEARCH FAIL: {rule} rule, {counted(len(kinds), 'kind')} of drop outside the interface's list"
              + (f" ({found})" if found else "")
              + f", {counted(len(unbounded), 'pair')} with an unbounded read wait, {summary}")
        return 1
    print(f"SEARCH PASS: {rule} rule, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SEARCH FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
