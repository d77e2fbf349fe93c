../drain_wait/drain_wait.patch