stop_seen
stream_stopped
