# =============================================================================
# __init__.py : fhref package entry points
# =============================================================================
"""Reference model of the fronthaul multiplexer.

    stream = read_stream("tests/cases/full_rate.stream")
    prediction = run_model(stream)
    write_expect(prediction.expect, "full_rate.expect")
    result = check(stream, prediction.expect, read_capture("full_rate.capture"))
"""

from .streamio import (Capture, Expect, ExpectCopy, FormatError, Item, Stream, read_capture,
                       read_expect, read_stream, write_capture, write_expect, write_stream)
from .model import FAST, SLOW, Prediction, StreamError, run_model
from .checker import CheckResult, check

__all__ = [
    "Capture", "CheckResult", "Expect", "ExpectCopy", "FAST", "FormatError", "Item",
    "Prediction", "SLOW", "Stream", "StreamError", "check", "read_capture", "read_expect",
    "read_stream", "run_model", "write_capture", "write_expect", "write_stream",
]
