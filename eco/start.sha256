08961fb1e8cc9ffc6ac2b742b21528a2e5d0fc5aa9c447d5bfe1c720fa5ff930  nampula_dru.gds (release 1.1, run r25)
