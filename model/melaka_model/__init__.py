from .chip import Chip, Expect, state_words
from .lists import ListMemory, entry, header
from .run import Run, RunParameters
from .rules import Schedule, noise, xorshift_step

__all__ = ["Chip", "Expect", "state_words", "ListMemory", "entry", "header", "Run", "RunParameters",
           "Schedule", "noise", "xorshift_step"]
