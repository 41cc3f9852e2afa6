# Register port that captures the bus at the edge after the synchronised request

s/    assign capture = (state == STATE_CAPTURE);/    assign capture = (state == STATE_IDLE) \& req_sync;/
