0,/ slack (/s/^ *-\?[0-9.]\+ *slack (/                                        slack (/
