from .ecc import decode, encode
from .media import Media, pattern_word
from .slice import Completion, SliceModel
from .top import TopModel, slice_of
