from model.decoder import Decoder, DecodeError, decode_words, first_difference
from model.packets import Event, event_packet, sync_packet
from model.port import Port
from model.top import TraceBuffer, TraceTop
