# Model Checking of the Buffer Protocol and Count Engine

## 1. Design under check

The payload store keeps each frame once and frees it by reference count (Downlink Fronthaul Multiplexer Architecture, sections 3 and 5). Two Murphi models check this protocol before its RTL is written.

- `model/buffer_protocol.m` contains the messages between the builder, the store writer, the port queues and retimers, the read engines, the count engine and the reclaimer, together with DU loss and a tx reset of one port.
- `model/count_engine.m` contains the frame table RAM, the count engine and the reclaimer cycle by cycle on the dp clock, with the RAM's two-cycle read latency and its undefined result when a read meets a write on the other port.

In the buffer protocol model a message that the receiving state does not expect is an error, and in the count engine model so is a table access that the design rules out. `make model` installs Rumur when it is missing, generates and compiles every verifier, runs each with a limit of 300 s, and fails unless every plain model completes with no error and every planted variant stops on its own expected error. A run that times out or crashes counts as a failure.

## 2. Runs

Every run used Rumur v2025.02.02-1 (Debian package rumur 2025.02.02-1) on the 15-core, 48 GiB machine. Each verifier is built and run by `model/run_models.sh` with these commands, where a planted variant first has its constant set by `sed` in a copy under `build/model`:

```
rumur --pack-state off --output build/model/NAME.c NAME.m
cc -O2 -mcx16 -o build/model/NAME build/model/NAME.c -lpthread
timeout 300 build/model/NAME
```

The verifier uses 15 threads, the default for the machine that generates it. The final `make model` gave the results below (2 min 22 s in all, with compilation).

| Model           | Setting            | Result           | States     | Rules fired | Time  |
|-----------------|--------------------|------------------|-----------:|------------:|------:|
| buffer_protocol | as committed       | no error         | 15,930,712 |  81,961,550 |  78 s |
| count_engine    | as committed       | no error         |     89,755 |     538,113 |   2 s |
| count_engine    | `DISCARD_WINDOW=0` | no error         |     90,817 |     545,993 |   1 s |
| buffer_protocol | `PLANTED_BUG=1`    | error, as needed |     64,689 |     166,166 |   0 s |
| buffer_protocol | `PLANTED_BUG=2`    | error, as needed |         53 |          91 |   0 s |
| buffer_protocol | `PLANTED_BUG=3`    | error, as needed |        551 |       1,011 |   0 s |
| buffer_protocol | `PLANTED_BUG=4`    | error, as needed |      2,177 |       4,822 |   0 s |
| count_engine    | `PLANTED_BUG=1`    | error, as needed |     19,109 |      56,841 |   0 s |
| count_engine    | `PLANTED_BUG=2`    | error, as needed |      3,767 |       6,918 |   0 s |

The buffer protocol took between 78 s and 166 s over four runs, depending on the load on the machine. A planted run stops at its first error, and with several threads the number of states explored before it changes from run to run. The closing lines of the two plain runs were:

```
buffer_protocol:  No error found.
                  15930712 states, 81961550 rules fired in 78s.
count_engine:     No error found.
                  89755 states, 538113 rules fired in 2s.
```

## 3. Buffer protocol model

The model has the smallest size at which frames, slots and ports collide. Its sizes are listed below.

| Item                      | Size                                   |
|---------------------------|----------------------------------------|
| Ports                     | 2                                      |
| Frame table slots         | 3                                      |
| Store ring                | 8 words                                |
| Frame                     | 1 metadata word and 1 or 2 data words  |
| Timing classes per port   | 2                                      |
| Queue depth per class     | 2                                      |
| Release FIFO per port     | 2                                      |

Frame lengths of 2 and 3 words in an 8-word ring let the ring fill before the slots do in some sequences and after them in others. Each accepted frame has no candidate port, one or both. It ends good or bad, and a bad end can come at any point of the frame.

The model checks the following.

| Property   | Check                                                                                           |
|------------|-------------------------------------------------------------------------------------------------|
| Ownership  | a slot is freed only at count zero, with no share, queue entry, copy, offer or release left on it |
| Ownership  | the count of every live slot equals the number of shares not yet applied                       |
| Ownership  | an allocation never overlaps a live frame, and the live frames fill the ring from the tail      |
| Data       | every store read lies in a live frame that the reading port holds, on a word already written    |
| Data       | the final status is in the metadata word when the read engine reads it again                   |
| Order      | within a class, queued copies and the copy being read are in enqueue order                     |
| Messages   | no release for a free slot, from a port without a share, or at count zero, and no enqueue of a free slot or to a non-candidate |
| Progress   | no deadlock, and when nothing is in flight every live slot has count zero and a final status    |

Three reductions keep the run short without removing behaviour. Ports and timing classes are scalarsets, so Rumur merges states that differ only by their names. The count engine may take the release FIFOs in any order, which covers the fixed priority of the RTL. Addresses and slot numbers are kept relative to the tail frame, and the reclaimer rotates them when it frees the tail. Because ring and slot arithmetic is modular, this only merges states that differ in ring position. A start-state flag splits the run into a half with DU loss and tx resets and a half without them, so the deadlock check is not defeated by a reset that can always fire.

The model leaves out the following.

- The table entry, the metadata word and the arming of the offers are one step. No port can see the frame between them.
- Transmit windows are not timed. Any class head can be launched or dropped late at any moment.
- A copy is one queue entry. Partial copies with one entry per extent are not modelled.
- The transmit MAC and its frame FIFO, the time base and its steps, and the counters are not modelled. A dp reset is not modelled separately, because it clears the same state as the DU-loss flush.
- A tx reset is applied to one port at a time.

## 4. Count engine model

The model runs one rule per dp cycle. In each cycle the builder may allocate the head slot with any candidate mask, the writer may finish the oldest open frame, each port may post one release for any slot it holds, and a read that meets a write on the other port returns any 2-bit value. Its sizes and timing are listed below.

| Item                  | Model                                                                 |
|-----------------------|-----------------------------------------------------------------------|
| Ports                 | 2                                                                     |
| Slots                 | 3                                                                     |
| Count field           | 2 bits                                                                |
| Release FIFO per port | 2, port stalls when full                                              |
| RAM read latency      | 2 cycles, data sampled in the issue cycle                             |
| Port A                | builder write, else reclaimer read of the tail slot                   |
| Port B                | count engine, 4-cycle pass (pop and read, wait, data, write)          |
| Reclaimer             | one read in flight, decision 2 cycles after issue                     |

The model checks that no pass underflows a count, that the count read by each pass equals the releases still owed (no lost or doubled release), that the table count of every live slot equals the releases owed, and that a slot is freed only at a true count of zero with no release owed. It asserts that no count read meets a builder write on the same word and that no two writes meet on one word. Rumur also checks for deadlock.

The reclaimer discards a read when the count engine writes the tail slot in the issue cycle or before the decision (`DISCARD_WINDOW=2`). The model shows this rule is sufficient. It also shows that a compare in the issue cycle alone is sufficient (`DISCARD_WINDOW=0`), because a read that only precedes a write returns a count at least as high as the true one and cannot free the slot early. Both settings run in `make model`.

The model leaves out the start address field and the ring words, ports beyond two (the RTL merges up to ten equal heads), the RTL's FIFO depth of 4, and the order of releases within a port, which it takes as arbitrary. The reclaimer polls the tail, so a stall that keeps it polling would not show as a deadlock. The invariants on owed releases cover that case.

## 5. Counterexamples and fixes

The first full model found two faults. A third run showed that a rule already chosen for the writer is needed.

**Stale release after a DU flush.** A port refused a copy and its release was still in the release FIFO when the DU link was lost. The flush reset the store and the frame table but not the FIFOs, so after reopening the count engine applied the old release to the new allocation of slot 0 (`release for a free slot`, 12,347 states). The fix clears the release FIFOs and any count engine pass together with the store.

**Reader stall on a full ring.** Frames of 3, 2 and 3 words filled the 8-word ring exactly. The writer pointer then sat on the start of the tail frame, and the tail copy's metadata read waited for the pointer to move, which only a new allocation could do (`deadlock`, 94,430 states). The fix keeps one word free, so a frame is accepted only when the free words exceed its size. The read engine can then compare its address with the writer pointer for inequality alone, without a wrap bit.

**Status written after the pointer.** With the pointer moved past the last data word before the status was written, a read engine at the pointer read both data words and read the metadata word again while its status was still pending (`final status read before frame end`, 1,665 states). The writer therefore writes the status into the metadata word before the pointer passes the last word.

The runs before and after each fix were as follows. Each row without the fix was run on the final model with that fix taken out.

| Case                         | Without the fix                                | With the fix |
|------------------------------|------------------------------------------------|--------------|
| Stale release after DU flush | `release for a free slot` after 12,347 states  | no error     |
| Full ring                    | `deadlock` after 94,430 states                 | no error     |
| Status after pointer         | `final status read before frame end` after 1,665 states | no error |

The buffer protocol model first kept absolute addresses and slot numbers. Without reset events it explored 66,024,072 states in 483 s, and with them it passed 77 million states before the 300 s limit stopped it. A liveness property (the store can always empty) was tried first as well, but Rumur's liveness proof did not finish in 600 s even on a cut with one timing class (24.6 million states). The liveness property was replaced by the quiescence invariant and the deadlock check, and the relative addresses brought the run without reset events down to 2,751,326 states in 29 s.

## 6. Planted bugs

Each planted bug is a constant in the model, off by default, and `make model` requires its run to stop on the error below.

| Model           | Setting         | Bug                                               | Error reported                                   |
|-----------------|-----------------|---------------------------------------------------|--------------------------------------------------|
| buffer_protocol | `PLANTED_BUG=1` | read engine posts its release twice               | `release from a port without a share`            |
| buffer_protocol | `PLANTED_BUG=2` | reclaimer ignores the count                       | `slot freed while a port holds a share`          |
| buffer_protocol | `PLANTED_BUG=3` | read engine ignores the writer pointer            | `read of an unwritten word`                      |
| buffer_protocol | `PLANTED_BUG=4` | retimer serves the class tail                     | `invariant "class launch order" failed`          |
| count_engine    | `PLANTED_BUG=1` | reclaimer keeps a read that met a count write     | `slot reclaimed at nonzero count`                |
| count_engine    | `PLANTED_BUG=2` | a merged pass subtracts one                       | `invariant "table count equals releases owed" failed` |

## 7. Not checked

The models check the protocol and the count engine's timing, not the RTL. The RTL must follow the rules that the models assume, and the directed tests derived from the counterexamples are still to be written. Full-size effects (2,048 slots, 10 ports, FIFOs of 4, 14-bit addresses) are not covered, nor are the transmit side, the time base and partial copies.
