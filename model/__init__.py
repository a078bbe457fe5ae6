from .smem_model import (
    BIST_CYCLE_LIMIT,
    BIST_OVERHEAD,
    IDLE_REQUEST,
    MARCH_C_MINUS,
    QUEUE_DEPTH,
    READ_LATENCY,
    FailRecord,
    Request,
    Response,
    SmemModel,
)
