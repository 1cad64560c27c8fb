"""Cycle-accurate model of Laholm-TPG."""

from .chip import Chip

__all__ = ["Chip"]
