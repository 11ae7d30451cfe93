#!/usr/bin/env python3
import argparse
import collections
import random
import sys

BUCKETS = 256
KEPT_WORDS = 4
CREDIT_PERIOD = 16
SKID_DEPTH = 2
ENTRIES_PER_BUCKET = 4


class Lookup:
    __slots__ = ("port", "bank", "bucket", "stale", "accept_edge", "dispatch_edge", "slot", "available")

    def __init__(self, port, bank, bucket, stale, accept_edge):
        self.port = port
        self.bank = bank
        self.bucket = bucket
        self.stale = stale
        self.accept_edge = accept_edge
        self.dispatch_edge = None
        self.slot = None
        self.available = None


class Access:
    __slots__ = ("kind", "bucket", "owner", "available")

    def __init__(self, kind, bucket, owner, available):
        self.kind = kind                # lookup, fill_read, walker_read, refresh, fill_write, walker_write
        self.bucket = bucket
        self.owner = owner
        self.available = available


class Fill:
    __slots__ = ("bank", "bucket", "accept_edge", "available")

    def __init__(self, bank, bucket, accept_edge):
        self.bank = bank
        self.bucket = bucket
        self.accept_edge = accept_edge
        self.available = accept_edge + 1


class Config:
    def __init__(self, **settings):
        self.banks = 4
        self.queue_depth = 4
        self.rob_depth = 32
        self.stale_fraction = 0.10
        self.offered = (1.0, 1.0)
        self.walker = True
        self.walker_old_entries = ENTRIES_PER_BUCKET
        self.fill_rate = 0.0
        self.refresh_record = 1         # the bank registers the verdict before it grants the write
        self.warmup = 2000
        self.window = 20000
        self.seed = 1
        for name, value in settings.items():
            if not hasattr(self, name):
                raise KeyError(name)
            setattr(self, name, value)


class Port:
    def __init__(self, config):
        self.skid = collections.deque()
        self.hash1 = None
        self.hash2 = None
        self.rob = {}                   # slot -> lookup
        self.rob_ready = {}             # slot -> first edge at which it may retire
        self.rob_head = 0
        self.rob_tail = 0
        self.rob_depth = config.rob_depth
        self.rob_peak = 0

    def rob_count(self):
        return self.rob_tail - self.rob_head


class Bank:
    def __init__(self, config):
        self.queues = [collections.deque(), collections.deque()]
        self.queue_peak = [0, 0]
        self.locks = set()
        self.kept = 0                   # in use plus reserved
        self.stage_registered = None    # in the SRAM input registers
        self.stage_sampled = None       # sampled by the macro
        self.stale_requests = collections.deque()
        self.refresh_pending = collections.deque()
        self.fill_write = None
        self.walker_write = None
        self.fill_slot = None           # fill waiting for its bank read
        self.fill_slot_reserved = False
        self.walker_bucket = 0
        self.walker_busy = False
        self.walker_done = not config.walker
        self.walker_credit = 0
        self.fill_credit = 0
        self.grants = collections.Counter()
        self.kept_full_cycles = 0


class Model:
    def __init__(self, config):
        self.config = config
        self.random = random.Random(config.seed)
        self.ports = [Port(config), Port(config)]
        self.banks = [Bank(config) for _ in range(config.banks)]
        self.matrix_registered = None
        self.matrix_sampled = None
        self.matrix_fill_credit = 0
        self.matrix_bank_pointer = 0
        self.matrix_reads = collections.Counter()
        self.walker_queue = collections.deque()
        self.walker_matrix = [None, None]
        self.walker_sweeps = []
        self.walker_sweep_start = 0
        self.fill_register = None
        self.fills_done = []
        self.fill_matrix_waits = []
        self.edge = 0
        self.completed = 0
        self.latencies = []
        self.latency_by_kind = {False: [], True: []}
        self.stall_cycles = [0, 0]
        self.forced = collections.deque()

    # INPUT AND HASH STAGES

    def new_lookup(self, port):
        if self.forced:
            bank, bucket, stale = self.forced.popleft()
        else:
            index = self.random.getrandbits(24)
            bank = ((index & 0xFFFF) * self.config.banks) >> 16
            bucket = index >> 16
            stale = self.random.random() < self.config.stale_fraction
        return Lookup(port, bank, bucket, stale, self.edge)

    def step_front(self, snapshot):
        edge = self.edge
        for number, port in enumerate(self.ports):
            head = port.hash2
            stall = False
            if head is not None:
                queue_room = snapshot["queue"][head.bank][number] < self.config.queue_depth
                rob_room = snapshot["rob"][number] < port.rob_depth
                stall = not (queue_room and rob_room)
            if stall:
                self.stall_cycles[number] += 1
            else:
                if head is not None:
                    head.dispatch_edge = edge
                    head.available = edge + 1
                    head.slot = port.rob_tail
                    port.rob[port.rob_tail] = head
                    port.rob_tail += 1
                    port.rob_peak = max(port.rob_peak, port.rob_count())
                    queue = self.banks[head.bank].queues[number]
                    queue.append(head)
                    bank = self.banks[head.bank]
                    bank.queue_peak[number] = max(bank.queue_peak[number], len(queue))
                port.hash2 = port.hash1
                port.hash1 = port.skid.popleft() if port.skid else None

            if snapshot["skid"][number] < SKID_DEPTH and self.offer(number):
                port.skid.append(self.new_lookup(number))

    def offer(self, port):
        rate = self.config.offered[port]
        return rate >= 1.0 or self.random.random() < rate

    # RESULTS

    def step_retire(self):
        edge = self.edge
        for port in self.ports:
            if port.rob_count() == 0:
                continue
            ready = port.rob_ready.get(port.rob_head)
            if ready is not None and ready <= edge:
                lookup = port.rob.pop(port.rob_head)
                del port.rob_ready[port.rob_head]
                port.rob_head += 1
                if edge > self.config.warmup:
                    self.completed += 1
                    latency = edge - lookup.accept_edge
                    self.latencies.append(latency)
                    self.latency_by_kind[lookup.stale].append(latency)

    def post_result(self, lookup, edge):
        port = self.ports[lookup.port]
        port.rob_ready[lookup.slot] = edge + 2

    # BANK PIPELINE

    def step_banks(self, snapshot):
        edge = self.edge
        for number, bank in enumerate(self.banks):
            # compare
            item = bank.stage_sampled
            if item is not None:
                if item.kind == "lookup":
                    lookup = item.owner
                    if lookup.stale:
                        bank.stale_requests.append((lookup, edge + 1))
                    else:
                        bank.kept -= 1
                        bank.locks.discard(item.bucket)
                        self.post_result(lookup, edge)
                elif item.kind == "fill_read":
                    bank.fill_write = Access("fill_write", item.bucket, item.owner, edge + 1)
                elif item.kind == "walker_read":
                    for entry in range(self.config.walker_old_entries):
                        last = entry == self.config.walker_old_entries - 1
                        self.walker_queue.append((number, item.bucket, last, edge + 1))
                    if self.config.walker_old_entries == 0:
                        bank.walker_write = Access("walker_write", item.bucket, None, edge + 1)
            bank.stage_sampled = bank.stage_registered
            bank.stage_registered = self.arbitrate(number, bank, snapshot["locks"][number], snapshot["kept"][number])

    def arbitrate(self, number, bank, locked, kept):
        edge = self.edge
        grant = None
        walker_due = bank.walker_credit >= CREDIT_PERIOD - 1
        fill_due = bank.fill_credit >= CREDIT_PERIOD - 1
        if kept >= KEPT_WORDS:
            bank.kept_full_cycles += 1

        # write-backs
        if bank.refresh_pending and bank.refresh_pending[0].available <= edge:
            grant = bank.refresh_pending.popleft()
            bank.kept -= 1
        elif bank.fill_write is not None and bank.fill_write.available <= edge:
            grant = bank.fill_write
            bank.fill_write = None
        elif bank.walker_write is not None and bank.walker_write.available <= edge:
            grant = bank.walker_write
            bank.walker_write = None

        if grant is not None:
            bank.locks.discard(grant.bucket)
            if grant.kind == "fill_write":
                self.fills_done.append(edge - grant.owner.accept_edge)
            if grant.kind == "walker_write":
                bank.walker_busy = False
                bank.walker_bucket += 1
                if bank.walker_bucket == BUCKETS:
                    bank.walker_done = True
        if bank.refresh_pending and bank.refresh_pending[0].available <= edge:
            raise AssertionError("refresh write-back waited at bank %d edge %d" % (number, edge))

        # reads
        walker_request = not bank.walker_done and not bank.walker_busy and bank.walker_bucket not in locked
        fill_request = (bank.fill_slot is not None and bank.fill_slot.available <= edge
                        and bank.fill_slot.bucket not in locked)
        if grant is None and walker_request and walker_due:
            grant = self.grant_walker(bank)
        if grant is None and fill_request and fill_due:
            grant = self.grant_fill(bank)
        if grant is None and kept < KEPT_WORDS:
            grant = self.grant_lookup(bank, locked)
        if grant is None and fill_request:
            grant = self.grant_fill(bank)
        if grant is None and walker_request:
            grant = self.grant_walker(bank)

        if grant is None or grant.kind != "walker_read":
            bank.walker_credit = min(bank.walker_credit + 1, CREDIT_PERIOD - 1)
        if grant is None or grant.kind != "fill_read":
            bank.fill_credit = min(bank.fill_credit + 1, CREDIT_PERIOD - 1)
        if grant is not None:
            bank.grants[grant.kind] += 1
        return grant

    def grant_walker(self, bank):
        bank.walker_busy = True
        bank.walker_credit = 0
        bank.locks.add(bank.walker_bucket)
        return Access("walker_read", bank.walker_bucket, None, self.edge)

    def grant_fill(self, bank):
        fill = bank.fill_slot
        bank.fill_slot = None
        bank.fill_slot_reserved = False
        bank.fill_credit = 0
        bank.locks.add(fill.bucket)
        return Access("fill_read", fill.bucket, fill, self.edge)

    def grant_lookup(self, bank, locked):
        edge = self.edge
        best = None
        for queue in bank.queues:
            if not queue:
                continue
            head = queue[0]
            if head.available > edge or head.bucket in locked:
                continue
            if best is None or head.dispatch_edge < best.dispatch_edge:
                best = head
        if best is None:
            return None
        bank.queues[best.port].popleft()
        bank.kept += 1
        bank.locks.add(best.bucket)
        return Access("lookup", best.bucket, best, edge)

    # LOOKUP MATRIX PORT

    def step_matrix(self):
        edge = self.edge
        item = self.matrix_sampled
        if item is not None:
            kind, owner, bank_number = item
            bank = self.banks[bank_number]
            if kind == "refresh":
                self.post_result(owner, edge)
                bank.refresh_pending.append(Access("refresh", owner.bucket, owner, edge + 1 + self.config.refresh_record))
            else:
                owner.available = edge + 1
                bank.fill_slot = owner
        self.matrix_sampled = self.matrix_registered
        self.matrix_registered = self.arbitrate_matrix()

    def arbitrate_matrix(self):
        edge = self.edge
        fill = self.fill_register
        fill_request = (fill is not None and fill.available <= edge
                        and not self.banks[fill.bank].fill_slot_reserved
                        and self.banks[fill.bank].fill_slot is None)
        fill_due = self.matrix_fill_credit >= CREDIT_PERIOD - 1
        grant = None
        if fill_request and fill_due:
            grant = self.grant_matrix_fill()
        if grant is None:
            count = len(self.banks)
            for offset in range(count):
                number = (self.matrix_bank_pointer + offset) % count
                requests = self.banks[number].stale_requests
                if requests and requests[0][1] <= edge:
                    lookup, _ = requests.popleft()
                    self.matrix_bank_pointer = (number + 1) % count
                    grant = ("refresh", lookup, number)
                    break
        if grant is None and fill_request:
            grant = self.grant_matrix_fill()
        if grant is None or grant[0] != "fill":
            self.matrix_fill_credit = min(self.matrix_fill_credit + 1, CREDIT_PERIOD - 1)
        if grant is not None:
            self.matrix_reads[grant[0]] += 1
        return grant

    def grant_matrix_fill(self):
        fill = self.fill_register
        self.fill_register = None
        self.matrix_fill_credit = 0
        self.banks[fill.bank].fill_slot_reserved = True
        self.fill_matrix_waits.append(self.edge - fill.accept_edge)
        return ("fill", fill, fill.bank)

    # WALKER

    def step_walker(self):
        edge = self.edge
        item = self.walker_matrix[1]
        if item is not None:
            number, bucket, last = item
            if last:
                self.banks[number].walker_write = Access("walker_write", bucket, None, edge + 1)
        self.walker_matrix[1] = self.walker_matrix[0]
        self.walker_matrix[0] = None
        if self.walker_queue and self.walker_queue[0][3] <= edge:
            number, bucket, last, _ = self.walker_queue.popleft()
            self.walker_matrix[0] = (number, bucket, last)

        if self.config.walker and all(bank.walker_done for bank in self.banks):
            if self.edge > self.config.warmup:
                self.walker_sweeps.append(edge - self.walker_sweep_start)
            self.walker_sweep_start = edge
            for bank in self.banks:
                bank.walker_done = False
                bank.walker_bucket = 0

    # FILL PORT

    def step_fill(self, fill_ready):
        if fill_ready and self.config.fill_rate > 0 and self.random.random() < self.config.fill_rate:
            index = self.random.getrandbits(24)
            bank = ((index & 0xFFFF) * self.config.banks) >> 16
            self.fill_register = Fill(bank, index >> 16, self.edge)

    # ONE CLOCK EDGE

    def step(self):
        self.edge += 1
        snapshot = {
            "queue": [[len(queue) for queue in bank.queues] for bank in self.banks],
            "rob": [port.rob_count() for port in self.ports],
            "skid": [len(port.skid) for port in self.ports],
            "locks": [set(bank.locks) for bank in self.banks],
            "kept": [bank.kept for bank in self.banks],
        }
        fill_ready = self.fill_register is None
        self.step_retire()
        self.step_banks(snapshot)
        self.step_matrix()
        self.step_walker()
        self.step_front(snapshot)
        self.step_fill(fill_ready)

    def run(self):
        for _ in range(self.config.warmup + self.config.window):
            self.step()
        return self.summary()

    def summary(self):
        window = self.config.window
        latencies = sorted(self.latencies)
        result = {
            "lookups_per_kcycle": round(1000.0 * self.completed / window),
            "queue_peak": max(max(bank.queue_peak) for bank in self.banks),
            "rob_peak": max(port.rob_peak for port in self.ports),
            "stall_fraction": sum(self.stall_cycles) / (2.0 * (window + self.config.warmup)),
            "latency_mean": sum(latencies) / len(latencies) if latencies else 0.0,
            "latency_p99": latencies[int(0.99 * (len(latencies) - 1))] if latencies else 0,
            "latency_max": latencies[-1] if latencies else 0,
            "sweep_cycles": (sum(self.walker_sweeps) / len(self.walker_sweeps)) if self.walker_sweeps else None,
            "matrix_reads": dict(self.matrix_reads),
            "fills_done": len(self.fills_done),
            "fill_latency_max": max(self.fills_done) if self.fills_done else None,
            "fill_matrix_wait_max": max(self.fill_matrix_waits) if self.fill_matrix_waits else None,
            "kept_full_fraction": sum(bank.kept_full_cycles for bank in self.banks)
                                  / (len(self.banks) * (window + self.config.warmup)),
        }
        return result


# EXPERIMENTS

def uncontended_latency(stale):
    config = Config(walker=False, warmup=0, window=40, offered=(0.0, 0.0))
    model = Model(config)
    model.forced.append((0, 17, stale))
    model.config.offered = (1.0, 0.0)
    model.step()
    model.config.offered = (0.0, 0.0)
    for _ in range(39):
        model.step()
    return model.latencies[0]


def sustained(seeds, **settings):
    results = [Model(Config(seed=seed, **settings)).run() for seed in seeds]
    return min(results, key=lambda result: result["lookups_per_kcycle"]), results


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--window", type=int, default=20000)
    parser.add_argument("--queue-depth", type=int, default=4)
    parser.add_argument("--rob-depth", type=int, default=32)
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args()
    seeds = list(range(1, arguments.seeds + 1))
    window = arguments.window

    command = "python3 model/cycle_model.py --seeds %d --window %d --queue-depth %d --rob-depth %d" % (
        arguments.seeds, window, arguments.queue_depth, arguments.rob_depth)
    lines = ["Generated by model/cycle_model.py, command: %s" % command, ""]

    # latency without contention
    hit = uncontended_latency(False)
    stale = uncontended_latency(True)
    lines.append("UNCONTENDED LATENCY (edges after the accepting edge)")
    lines += table(["access", "model", "specified"], [["hit or miss", hit, 8], ["stale hit", stale, 11]])
    lines.append("")
    failures = []
    if hit != 8 or stale != 11:
        failures.append("uncontended latency %d and %d, expected 8 and 11" % (hit, stale))

    # sizing sweep at four banks
    lines.append("SUSTAINED WORKLOAD AT 4 BANKS: lookups per kcycle, worst of %d seeds, %d cycles each" % (len(seeds), window))
    lines.append("uniform hashing, both ports offered every cycle, 10% stale hits, walker sweeping continuously")
    queue_depths = [1, 2, 3, 4, 6, 8]
    rob_depths = [8, 12, 16, 24, 32]
    rows = []
    grid = {}
    for queue_depth in queue_depths:
        row = ["queue %d" % queue_depth]
        for rob_depth in rob_depths:
            worst, _ = sustained(seeds, queue_depth=queue_depth, rob_depth=rob_depth, window=window)
            grid[(queue_depth, rob_depth)] = worst
            row.append(worst["lookups_per_kcycle"])
        rows.append(row)
    lines += table(["depth"] + ["rob %d" % depth for depth in rob_depths], rows)
    lines.append("")

    # chosen size in detail
    chosen = (arguments.queue_depth, arguments.rob_depth)
    lines.append("CHOSEN SIZE: queue %d per port per bank, reorder buffer %d per port" % chosen)
    rows = []
    for banks, target in [(3, 1500), (4, 1800), (5, 1800), (6, 1800)]:
        worst, _ = sustained(seeds, banks=banks, queue_depth=chosen[0], rob_depth=chosen[1], window=window)
        rows.append([banks, worst["lookups_per_kcycle"], target, worst["queue_peak"], worst["rob_peak"],
                     "%.3f" % worst["stall_fraction"], "%.1f" % worst["latency_mean"], worst["latency_p99"],
                     worst["latency_max"], "%d" % worst["sweep_cycles"] if worst["sweep_cycles"] else "-"])
        if worst["lookups_per_kcycle"] < target:
            failures.append("%d banks: %d lookups per kcycle, target %d" % (banks, worst["lookups_per_kcycle"], target))
    lines += table(["banks", "per kcycle", "target", "queue peak", "rob peak", "stall", "mean lat", "p99 lat",
                    "max lat", "sweep cycles"], rows)
    lines.append("")

    # fills alongside the sustained workload
    lines.append("SUSTAINED WORKLOAD WITH FILLS OFFERED (4 banks, chosen size)")
    rows = []
    for fill_rate in [0.05, 0.10, 0.25]:
        worst, _ = sustained(seeds, fill_rate=fill_rate, queue_depth=chosen[0], rob_depth=chosen[1], window=window)
        rows.append(["%.2f" % fill_rate, worst["lookups_per_kcycle"], worst["fills_done"],
                     worst["fill_matrix_wait_max"], worst["fill_latency_max"], worst["latency_p99"]])
    lines += table(["fill offer", "per kcycle", "fills done", "max wait for matrix", "max fill cycles",
                    "p99 lookup lat"], rows)
    lines.append("")

    # stale burst after an advance
    lines.append("STALE BURST JUST AFTER AN ADVANCE (every hit stale, sweep starting, fills offered at 0.1)")
    rows = []
    for banks in [3, 4, 5, 6]:
        worst, _ = sustained(seeds, banks=banks, stale_fraction=1.0, fill_rate=0.1,
                             queue_depth=chosen[0], rob_depth=chosen[1], window=window // 4, warmup=0)
        reads = worst["matrix_reads"]
        rows.append([banks, worst["lookups_per_kcycle"], reads.get("refresh", 0), reads.get("fill", 0),
                     worst["fill_matrix_wait_max"], worst["fill_latency_max"],
                     "%.2f" % worst["kept_full_fraction"], worst["rob_peak"], worst["latency_max"]])
    lines += table(["banks", "per kcycle", "refresh reads", "fill reads", "max wait for matrix", "max fill cycles",
                    "kept full", "rob peak", "max lat"], rows)
    lines.append("")

    lines.append("RESULT: %s" % ("PASS" if not failures else "FAIL " + "; ".join(failures)))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
