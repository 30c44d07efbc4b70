# Fate-Counter Sums and Launch Count in the Checker

## 1. Change

In the du_resume streams and guard_at_close the model cannot call every copy,
so their expect files give some port counters as ranges, and a copy counted in
none of the counters of specification section 8, or in two, could pass there.
Two checks were added to the expect format and the checker (verification
formats, sections 3 and 6):

* ``counter_sum``: for each port where one of the seven fate counters
  (``tx_frames``, ``tx_late``, ``tx_bad_frame``, ``tx_time_step``, ``q_full``,
  ``tx_flushed``, ``late_queue``) is a range, their sum must lie between the
  fewest and the most copies that the port counted in any model run.
* Launch count: on a port whose ``tx_frames`` is a range, the counter must
  equal the copies captured on the port's wire.

In the du_resume streams only ``tx_frames`` varies, so their sum items restate
its range. The launch count is what ties it down there. In guard_at_close,
``tx_frames`` and ``tx_late`` both vary and the sum is exact (8 a port).

## 2. Results

Only the expect files with a fate-counter range changed (the five du_resume
streams and guard_at_close). Every other stream and expect file regenerates
byte for byte. The top-level cases ran on the RTL of feb9817 (unchanged at
9f65a3c) in CI.

| Case | Checks before | Checks at 9f65a3c | Result |
|---|---:|---:|---|
| du_resume_between, du_resume_gap, du_resume_gap_kept | 348 | 368 | pass |
| du_resume_midframe | 358 | 378 | pass |
| du_resume_minimum | 1,478 | 1,498 | pass |
| guard_at_close and its four random-start seeds | 309 | 317 | pass |

CI from a clean clone with an empty HOME passed 17 of 17 stages at 9f65a3c in
20 min 19 s, with tb at 88 of 89 (latency_sweep_short, the known failure).
tests/model has 306 tests, 30 of them for the two checks.

## 3. Seen failing

Checked against the CI captures with one value changed by hand:

```
FAIL counter sum port2.tx_frames+...+port2.late_queue reads 107, predicted 93 to 106
FAIL counter sum port3.tx_frames+...+port3.late_queue reads 9, predicted 8
FAIL counter port4.tx_frames (1840) reads 8, 7 copies captured
```

The first has the high bound of du_resume_minimum lowered, the second a
guard_at_close capture with port 3's ``tx_frames`` raised inside its range, and
the third a du_resume_gap capture with one copy of port 4 removed. The model
tests fail on the checker without either check.

## 4. Not covered

A marginal frame of a du_resume stream may be accepted or closed at ingress,
and its receive counters are ranges too. A frame accepted with no copy made on
any port would therefore still pass. The launch count is only made where
``tx_frames`` is a range. Elsewhere the predicted copies and the exact counter
give the same check.
