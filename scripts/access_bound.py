#!/usr/bin/env python3
"""Longest wait of a register access or an enqueue for its sequencer job, over every pick order the job rules allow."""

import argparse
import sys

DEPARTURE = 4
JOB = 3

# Swaps into S are held off from a departure's decision until its update has been taken (cycle p + 5 of a
# departure picked at p), and for three cycles more when the update starts a heap step.
HOLD_KEEP = 5
HOLD_MOVE = 8


class Search:
    def __init__(self, slot_end_last, swap_spacing):
        self.slot_end_last = slot_end_last
        self.swap_spacing = swap_spacing
        self.longest = -1
        self.order = None
        self.orders = 0

    def swap_cycle(self, pick, state):
        for cycle in (pick, pick + 1, pick + 2):
            if any(start <= cycle <= end for start, end in state['held']):
                continue
            if state['last_swap'] is not None and cycle < state['last_swap'] + self.swap_spacing:
                continue
            if state['swaps'] == 2 and (state['enqueue'] is None or cycle < state['enqueue'] + 5):
                continue
            return cycle
        return None

    def step(self, pick, state, order):
        self.orders += 1
        swap_limit = 2 if state['enqueue'] is None else 3

        def go(name, length, **change):
            following = dict(state)
            following.update(change)
            following['after_enqueue'] = name == 'enqueue'
            self.step(pick + length, following, order + [(pick, name)])

        # departure, decided by pick - 1 at the earliest
        decision = state['decision']
        if decision <= pick - 1:
            for moves in (True, False):
                owed = state['own'] + ((pick + 6,) if moves else ())
                held = state['held'] + ((decision, pick + (HOLD_MOVE if moves else HOLD_KEEP)),)
                go('departure' if moves else 'departure, S kept', DEPARTURE,
                   decision=max(decision + 16, pick + 6), own=owed, held=held)
            decision = pick

        # look-ahead, owed at acceptance, after a departure's update or after an overwritten swap
        owed = []
        if state['initial']:
            owed.append('initial')
        if any(ready <= pick for ready in state['own']):
            owed.append('own')
        if any(ready <= pick for ready in state['repeat']):
            owed.append('repeat')
        if owed:
            for served in [[kind] for kind in owed] + ([owed] if len(owed) > 1 else []):
                change = dict(decision=decision, initial=state['initial'], own=state['own'],
                              repeat=state['repeat'])
                if 'initial' in served:
                    change['initial'] = False
                for kind in ('own', 'repeat'):
                    if kind in served:
                        waiting = list(state[kind])
                        waiting.remove(min(ready for ready in waiting if ready <= pick))
                        change[kind] = tuple(waiting)
                name = 'look-ahead (' + ', '.join(served) + ')'
                go(name, JOB, **change)
                if state['swaps'] < swap_limit:
                    cycle = self.swap_cycle(pick, state)
                    if cycle is not None:
                        swapped = dict(change)
                        swapped.update(decision=max(decision, cycle + 1), repeat=change['repeat'] + (pick + 4,),
                                       swaps=state['swaps'] + 1, last_swap=cycle)
                        go(name + ' with a swap', JOB, **swapped)
            return

        # a swap in another job brings its head, which settles what is owed
        if (state['initial'] or state['own'] or state['repeat']) and state['swaps'] < swap_limit:
            cycle = self.swap_cycle(pick, state)
            if cycle is not None:
                self.step(pick, dict(state, decision=max(decision, cycle + 1), initial=False, own=(), repeat=(),
                                     swaps=state['swaps'] + 1, last_swap=cycle), order + [(pick, 'swap')])

        # late scrub, then the next one becomes late two slot ends later
        if state['scrub_late'] <= pick:
            slot_end = state['slot_end']
            while slot_end < pick:
                slot_end += 16
            go('late scrub', JOB, decision=decision, scrub_late=slot_end + 17)
            return

        # one enqueue while the slot's register turn is spent
        if (state['turn_spent'] and pick <= state['slot_end'] and state['enqueue'] is None
                and not state['after_enqueue']):
            go('enqueue', JOB, decision=decision, enqueue=pick)

        # the register access
        if pick > self.longest:
            self.longest = pick
            self.order = order

    def run(self):
        for first in range(0, 4):
            for slot_end in range(0, 16):
                for turn_spent in ([False, True] if slot_end <= self.slot_end_last else [False]):
                    for tail in ('departure', 'job', 'enqueue', 'look-ahead with a swap'):
                        if tail != 'departure' and first > 2:
                            continue
                        earlier = [None] if tail == 'departure' else [None] + list(range(first - 12, first - 6))
                        for departed in earlier:
                            for scrub in ('late', 'pending', 'done'):
                                for initial in (False, True):
                                    if tail == 'look-ahead with a swap' and initial:
                                        continue
                                    self.start(first, slot_end, turn_spent, tail, departed, scrub, initial)

    def start(self, first, slot_end, turn_spent, tail, departed, scrub, initial):
        state = dict(decision=-4 if tail == 'departure' or first == 0 else first - 3,
                     own=(), repeat=(), held=(), initial=initial, swaps=0, last_swap=None, enqueue=None,
                     after_enqueue=tail == 'enqueue', slot_end=slot_end, turn_spent=turn_spent,
                     scrub_late={'late': 0, 'pending': slot_end + 1, 'done': slot_end + 17}[scrub])
        if tail == 'departure':
            departed = first - 4
        if departed is not None:
            state.update(decision=max(state['decision'], departed + 15), own=(departed + 6,),
                         held=((departed - 1, departed + HOLD_MOVE),))
        if tail == 'look-ahead with a swap':
            state['repeat'] = (first + 1,)
        label = f'job under way: {tail}, next pick {first}; slot end {slot_end}; scrub {scrub}'
        if turn_spent:
            label += '; register turn spent'
        if departed is not None and tail != 'departure':
            label += f'; departure picked at {departed}'
        if initial:
            label += '; look-ahead owed'
        self.step(first, state, [(None, label)])


class EnqueueSearch:
    """Cycles from a cell's entry into the enqueue buffer to the pick of its job."""

    def __init__(self, swap_spacing, request_spacing):
        self.swap_spacing = swap_spacing
        self.request_spacing = request_spacing
        self.longest = -1
        self.order = None
        self.orders = 0

    def slot_ends(self, state, first, last):
        slot_end = state['slot_end']
        while slot_end < first:
            slot_end += 16
        while slot_end <= last:
            yield slot_end
            slot_end += 16

    def leave(self, state, pick, length, scrub_picked=False):
        # slot ends in the cycles of this job: the scrub flags and the register turn
        for slot_end in self.slot_ends(state, pick, pick + length - 1):
            state['late'] = state['pending'] and not (scrub_picked and slot_end == pick)
            state['pending'] = True
            state['turn'] = True
        return state

    def free(self, cycle, state):
        if any(start <= cycle <= end for start, end in state['held']):
            return False
        if cycle in state['look_ends']:
            return False
        return state['last_insert'] is None or cycle >= state['last_insert'] + self.swap_spacing

    def inserts(self, state, stop):
        # The heap takes a queued insert in every cycle it can, so these are forced, and only whether an insert
        # swaps into S is left open.
        results = [state]
        for cycle in range(state['done'], stop):
            following = []
            for current in results:
                if current['queue'] == 0 or not self.free(cycle, current):
                    following.append(current)
                    continue
                taken = dict(current, queue=current['queue'] - 1, last_insert=cycle,
                             decision=max(current['decision'], cycle + 1))
                following.append(taken)
                running = [pick for pick in current['look_picks'] if pick <= cycle <= pick + 2]
                if running:
                    following.append(dict(taken, repeat=taken['repeat'] + (running[0] + 4,)))
                elif current['initial'] or current['own'] or current['repeat']:
                    following.append(dict(taken, initial=False,
                                          own=tuple(ready for ready in current['own'] if ready > cycle + 1),
                                          repeat=tuple(ready for ready in current['repeat'] if ready > cycle + 1)))
            results = following
        return [dict(result, done=stop) for result in results]

    def go(self, pick, state, name, length, order, scrub_picked=False):
        for following in self.inserts(state, pick):
            following = self.leave(following, pick, length, scrub_picked)
            following['after_enqueue'] = False
            self.step(pick + length, following, order + [(pick, name)])

    def step(self, pick, state, order):
        self.orders += 1

        # departure, decided in any cycle from the earliest up to pick - 1
        ready = state['decision'] <= pick - 1
        if ready:
            for decision in range(state['decision'], pick):
                for moves in (True, False):
                    held = state['held'] + ((decision, pick + (HOLD_MOVE if moves else HOLD_KEEP)),)
                    owed = state['own'] + ((pick + 6,) if moves else ())
                    self.go(pick, dict(state, decision=max(decision + 16, pick + 6), own=owed, held=held),
                            'departure' if moves else 'departure, S kept', DEPARTURE, order)
            state = dict(state, decision=pick)

        # look-ahead
        owed = []
        if state['initial']:
            owed.append('initial')
        if any(due <= pick for due in state['own']):
            owed.append('own')
        if any(due <= pick for due in state['repeat']):
            owed.append('repeat')
        if owed:
            for kind in owed:
                change = dict(look_picks=state['look_picks'] + (pick,), look_ends=state['look_ends'] + (pick + 3,))
                if kind == 'initial':
                    change['initial'] = False
                else:
                    waiting = list(state[kind])
                    waiting.remove(min(due for due in waiting if due <= pick))
                    change[kind] = tuple(waiting)
                self.go(pick, dict(state, **change), f'look-ahead ({kind})', JOB, order)
            return

        # late scrub
        if state['late']:
            self.go(pick, dict(state, pending=False, late=False), 'late scrub', JOB, order, scrub_picked=True)
            return

        # the register access of the slot, the enqueue, then any register access or scrub
        for current in self.inserts(state, pick):
            requested = current['request'] <= pick
            slot_end = pick in list(self.slot_ends(current, pick, pick))
            register = dict(current, request=pick + self.request_spacing, turn=slot_end)
            if requested and current['turn']:
                self.step_job(pick, register, 'register', order)
                continue
            if current['queue'] <= 1 and not current['after_enqueue'] and current['enqueue_new'] != pick:
                if pick > self.longest:
                    self.longest = pick
                    self.order = order
                continue
            if requested:
                self.step_job(pick, register, 'register, the queue full', order)
            elif current['pending']:
                self.step_job(pick, dict(current, pending=False, late=False), 'scrub, the queue full', order,
                              scrub_picked=True)
            else:
                self.step_job(pick, current, 'no job', order, length=1)

    def step_job(self, pick, state, name, order, length=JOB, scrub_picked=False):
        state = self.leave(dict(state), pick, length, scrub_picked)
        state['after_enqueue'] = False
        self.step(pick + length, state, order + [(pick, name)])

    def run(self):
        for first in range(0, 4):
            for slot_end in range(0, 16):
                for turn in (False, True):
                    for request in range(0, self.request_spacing + 1):
                        for tail in ('departure', 'job', 'enqueue', 'look-ahead with a swap'):
                            if tail != 'departure' and first > 2:
                                continue
                            earlier = [None] if tail == 'departure' else [None] + list(range(first - 12, first - 6))
                            for departed in earlier:
                                for queue in (0, 1, 2):
                                    for scrub in ('late', 'pending', 'done'):
                                        for initial in (False, True):
                                            if tail == 'look-ahead with a swap' and initial:
                                                continue
                                            self.start(first, slot_end, turn, request, tail, departed, queue,
                                                       scrub, initial)

    def start(self, first, slot_end, turn, request, tail, departed, queue, scrub, initial):
        state = dict(decision=-4 if tail == 'departure' or first == 0 else first - 3,
                     own=(), repeat=(), held=(), initial=initial, look_picks=(), look_ends=(), last_insert=None,
                     queue=queue, done=0, enqueue_new=first + 1 if tail == 'enqueue' else None,
                     after_enqueue=tail == 'enqueue', request=request, turn=turn, slot_end=slot_end,
                     pending=scrub != 'done', late=scrub == 'late')
        if tail == 'departure':
            departed = first - 4
        if departed is not None:
            state.update(decision=max(state['decision'], departed + 15), own=(departed + 6,),
                         held=((departed - 1, departed + HOLD_MOVE),))
        if tail == 'look-ahead with a swap':
            state['repeat'] = (first + 1,)
        label = f'job under way: {tail}, next pick {first}; slot end {slot_end}; scrub {scrub}; {queue} inserts queued'
        label += f'; register request at {request}' + ('' if turn else ', turn spent')
        if departed is not None and tail != 'departure':
            label += f'; departure picked at {departed}'
        if initial:
            label += '; look-ahead owed'
        self.step(first, state, [(None, label)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--job', choices=('register', 'enqueue'), default='register',
                        help='the register access from its acceptance, or the enqueue from the entry into its buffer')
    parser.add_argument('--limit', type=int, help='fail when the job can be picked later than this')
    parser.add_argument('--slot-end-last', type=int, default=4,
                        help='last cycle after the acceptance in which a spent register turn can still hold')
    parser.add_argument('--swap-spacing', type=int, default=4, help='cycles between two inserts into the heap')
    parser.add_argument('--request-spacing', type=int, default=11,
                        help='cycles from the pick of a register access to the acceptance of the next')
    arguments = parser.parse_args()

    if arguments.job == 'register':
        search = Search(arguments.slot_end_last, arguments.swap_spacing)
    else:
        search = EnqueueSearch(arguments.swap_spacing, arguments.request_spacing)
    search.run()
    if search.order is None:
        print('access_bound: no pick order was searched')
        return 1

    print(f'access_bound: {search.orders} steps searched')
    for pick, name in search.order:
        print(f'  {name}' if pick is None else f'  {pick:3d}  {name}')
    if arguments.job == 'register':
        print(f'access_bound: register job picked at most {search.longest} cycles after the acceptance, '
              f'H at most {search.longest + 2}, response at most {search.longest + 6}')
    else:
        print(f'access_bound: enqueue job picked at most {search.longest} cycles after its cell is buffered, '
              f'the next cell accepted at most {search.longest + 2} cycles after its offer')
    if arguments.limit is not None and search.longest > arguments.limit:
        print(f'access_bound: FAIL, {search.longest} is over the limit of {arguments.limit}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
