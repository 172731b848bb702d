from .analyzer import Decoder, Pair, Pairing, StreamError, Traced
from .capture import ChannelCapture, response_traced
from .compressor import AddressEvent, ChannelCoder, History, ResponseEvent, address_offset
from .frames import (Frame, Packer, Reason, Receiver, bytes_to_words, clamp_limit, parse_frame,
                     words_to_bytes)
from .records import FormatError, Kind, Record, decode, decode_all, encode
