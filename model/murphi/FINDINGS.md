# Merge and ring-write models: findings

We check the retire and ring-write ordering with two Murphi models before the RTL of the merge unit and the ring writer. `make model` runs them through `model/murphi/run.sh`, which builds each model with rumur, compiles the verifier with `-O2 -mcx16` and fails on an error, a deadlock or a run past five minutes. Both models run at the smallest size at which requests collide: two queues, two slots, three requests (two in queue 0, one in queue 1), so every run reuses a slot and every queue list holds two entries at some point.

## Message model (messages.m)

The message model has the dispatcher, both engines, the merge unit, the ring writer, an AXI slave and the driver. Every step is one message: a launch with its commands, a completion, a retire, a write, a B response, a flush acknowledgement or a core reset. A message that the receiving state does not expect fails an assertion.

- Requests are malformed (no status byte), refused at dispatch (pre-status), cipher only, digest only, or chained with the cipher first or the hash first. The digest half of a cipher-first chain cannot complete before its cipher half. Halves complete in any order, including back to back.
- One core reset may come at any point. The engines keep their commands, which become stale, and each engine returns its flush acknowledgement only after all of them have completed or been discarded. The driver then starts again with one request.
- Each run adds one fault: a repeated completion that may be delivered at any later time (run 1), an unknown tag that names a free slot with its present generation (run 2), or one SLVERR on any write (run 3).
- Writes of one queue share an AXI ID. A status and element write becomes visible at its B and a used-index write at its AW, which is the worst order for the driver.

Properties: a completion is accepted only for the request that owns its slot and a half that is still open, and every current completion is accepted; a slot is busy exactly while its request is in flight; retires leave each queue in ring order and only after both halves; every used element below the used index in memory names the request of that ring position and its status byte is the one the specification gives (or the queue has a fault); every queue ends with all its elements covered; no state is stuck.

| run | states | time on 15 threads |
|---|---|---|
| repeated completion | 6,362,248 | 42 s |
| unknown tag | 2,209,616 | 14 s |
| write error | 3,644,089 | 20 s |

## Pipeline model (pipeline.m)

The pipeline model is the merge unit cycle by cycle. One firing is one clock cycle, and its parameters are the cycle's inputs: a completion (or a repeat of an earlier one), a launch, the round-robin pick among ready slots, and `retire_ready`. The tables are those of the RTL: generation, join bits, head bit, successor bit and next pointer per slot in flops; the status file written through the mask by a write register one cycle after the commit; the context SRAM with one port, owned by the launch write; a fresh-slot counter followed by a free list linked through the same next pointers; a tail and a tail-valid bit per queue. A read of the status row in the cycle of a write to that row returns unknown data, and using it fails.

The completion path has a boundary register, a lookup stage that compares the generation and reads the join bit, and a commit stage. The retire path picks a ready head, reads context and status in the next cycle (unless a launch commit owns the port or the two-entry output buffer could overflow), promotes the successor at that read, and frees the slot when the data returns. The only stalls are the port conflict, the buffer space and the slot offer that is withheld for one cycle while a launch commit blocks a waiting read. The only bypasses are the lookup's tag compare against the commit stage and the list append that sees the free of its queue's last slot in the same cycle.

The run explores 1,216,955 states in 37 s. It checks slot ownership, single acceptance of each half, the retired status, ring order at the writer, one head per queue, that the offered slot is free and carries its generation, and deadlock (a state whose every cycle leads back to itself).

## What the models leave out

- The message model has no timing, and the pipeline model has no reset, no flush acknowledgements and no AXI side. The writer's pipeline, its job FIFO and the W sequencing are checked by the unit bench only.
- Generations are 2 or 3 values instead of 128. No slot is taken often enough in one run to wrap, so a repeat that arrives 128 reallocations late, which the design cannot tell from a current completion, is outside the models.
- The hold of a queue's retires at 256 uncovered elements is not modelled, because three requests never reach it.
- Status values are 0 to 4 and one byte per half. Used ids, lengths and addresses are not modelled. The driver's reads of the used index and the elements are atomic, which is safe because an element below the used index never changes while the driver reads.
- Round robin is replaced by any choice among ready heads, so fairness is not checked, only that some head is taken.

## What they found

Each item is also a case for the bench.

1. Repeat after reallocation (message model, gen compare removed). Slot s serves a chained request, its cipher completion is kept by the engine, the request retires, and s is launched again for a cipher-only request. The repeat then clears the new request's cipher join bit. Bench case: complete a request on slot s, wait for its retire, launch a new request on s (same queue or another), then present the old completion again. It must be dropped, CPL_DROPPED must count it, and the new request must wait for its own completion.
2. Repeat in the next cycle (pipeline model, lookup bypass removed). The same tag at `eng_cpl` in two consecutive cycles is accepted twice, because the lookup of the second reads the join bit before the commit of the first clears it. Bench case: present a completion and repeat it in the next cycle, for each half, while the other half is still open. The second must be dropped and counted and the request must still wait for its other half.
3. Launch into a queue whose last slot frees in that cycle (pipeline model, append bypass removed). The append saw a list that was not empty and linked the new slot behind the slot being freed, so the queue never had a head again (deadlock). Bench case: into an idle merge, launch request A with no engine halves to queue 0, then request B to queue 0 d cycles after A, for d from 1 to 8. In the RTL the collision is at d = 3 (A's launch commit at t + 1, pick at t + 2, read at t + 3, free at t + 4, which is B's launch commit). A and B must both retire, in order.
4. Join bit cleared ahead of the status write (pipeline model, join bit cleared at the lookup). The pick then reads the status row in the cycle of the write and retires an unknown status. The rule in the RTL is that the join bit clears at the same edge at which the status write register loads, so the earliest read is one cycle after the write. Bench case: both halves of a chained request back to back in either order, and a single-half request, with the pick otherwise idle, so that the retire follows the last completion as closely as it can. The retired status must be that of the specification.
5. No late successor. We had planned a second look for a successor when the slot is freed, in case a launch appended one after the read. The model with that look removed still passes, because the read never shares a cycle with a launch commit, so the look was dead and the RTL does not have it. The model asserts that no successor appears between the read and the free.
6. Drop while quiet is not the guard. With the merge's quiet check removed, the message model still passes, because the dispatcher takes no slot while quiet, so no slot is busy to meet a stale completion. The merge keeps the check, and the rule that protects new slots is the dispatcher's.
7. Bounded retire path. The first message model let the merge free slots into an unbounded channel to the writer, which overflowed. In the RTL the retire read waits for room in the two-entry output buffer, and a slot is freed when its record enters the buffer.

A check that the run script reports as passing has been seen to fail: each of items 1 to 4 was found by a copy of the model with the named logic removed.

## What had to be decided

- The tag check is: not quiet, generation equal and the half's join bit set. A slot that is not allocated has both join bits clear, so it needs no bit of its own.
- A flush acknowledgement while quiet records its engine (bit 15) and is not counted. One that comes after the quiet period is dropped and counted. Quiet ends in the cycle after the second engine's acknowledgement.
- The pick is round robin over the slot index of ready heads. Each queue has at most one head, so every ready queue is served within 64 retires, but the order among queues follows slot numbers, not queue numbers.
- The context row carries the two halves in its reserved bits 123 (cipher) and 122 (digest), because a status byte of a half that never ran still holds the previous owner's value.
- The head of a queue list is a bit per slot rather than a pointer per queue, so readiness is a bitwise product of three slot vectors.
- A used-index write is issued only when its queue has no status, element or used-index write awaiting B, and it covers every element written until then, as the specification states. A queue that never goes quiet would put it off without bound, so once 256 elements of a queue are uncovered its further retires wait (and hold the retire stream) until the used-index write is out.
- One used-index write per queue is in flight at a time. The first B of a queue after it is its own, because B responses return in order per ID and nothing of the queue was open when it was sent.
- A used-index write that gets SLVERR or DECERR still raises the event and the done count, and the fault is reported, so the busy count of the queue returns to zero.
